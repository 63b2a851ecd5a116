#!/bin/sh
# RTL-only runs of the bench, with the probes and assertions that reach into the design;
# each argument is one run's plusargs, and with none every run of design.json is made, then
# steps_wrap. PROBES=RTL_PROBES leaves out the park controller's probes.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${PROBES_BUILD:-$root/build/tb/probes}"
cd "$root"
mkdir -p "$out"

files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
files="$files tb/sram_capture_check.sv"
defines=$(for name in ${PROBES:-RTL_PROBES PARK_PROBES}; do printf -- '-D%s ' "$name"; done)
verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $defines \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module berwick_attn_tb -y tb/models $files \
  -Mdir "$out" > "$out.log" 2>&1 || { grep -E "%Error" "$out.log"; exit 1; }

if [ $# -eq 0 ]; then
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$out/runs"
  echo "+test=steps_wrap +seed=13" >> "$out/runs"
else
  printf '%s\n' "$@" > "$out/runs"
fi

status=0
while read -r run; do
  log="$out/$(echo "$run" | tr -d '+' | tr ' ' ',').log"
  "$out/Vberwick_attn_tb" +verilator+rand+reset+2 $run +period_ns=0.7407 > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "pass $run"
  else
    echo "FAIL $run: $(grep -m 1 -E 'BENCH FAIL|%Error|Assertion' "$log")"
    status=1
  fi
done < "$out/runs"
exit $status
