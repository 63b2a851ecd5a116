#!/bin/sh
# RTL-only runs of the bench, with the probes and assertions that reach into the design,
# built by 'make probe-bench' into PROBE_BUILD; each argument is one run's plusargs, and
# with none every run of design.json is made, then the runs that only this build has.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${PROBE_BUILD:?built by make probe-bench}"
cd "$root"
mkdir -p "$out"

bench="$out/Vberwick_attn_tb"
test -x "$bench" || { echo "no probe bench at $bench: make probe-bench"; exit 1; }

if [ $# -eq 0 ]; then
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$out/runs"
  cat >> "$out/runs" <<EOF
+test=steps_wrap +seed=13
+test=ahb_reset_status +seed=15
+test=ahb_reset_status +late_sync +seed=17
+test=ahb_reset_edge +cut=okay +late_sync +seed=18
EOF
else
  printf '%s\n' "$@" > "$out/runs"
fi

status=0
while read -r run; do
  log="$out/$(echo "$run" | tr -d '+' | tr ' ' ',').log"
  "$bench" +verilator+rand+reset+2 $run +period_ns=0.7407 > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "pass $run"
  else
    echo "FAIL $run: $(grep -m 1 -E 'BENCH FAIL|%Error|Assertion' "$log")"
    status=1
  fi
done < "$out/runs"
exit $status
