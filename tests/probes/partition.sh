#!/bin/sh
# Runs the partition's park bench, built by 'make partition-probe-bench' into
# PARTITION_PROBE_BUILD; the arguments are the run's plusargs.
set -e
out="${PARTITION_PROBE_BUILD:?built by make partition-probe-bench}"
bench="$out/Vpartition_park_tb"
test -x "$bench" || { echo "no partition bench at $bench: make partition-probe-bench"; exit 1; }

log="$out/$(echo "partition $*" | tr -d '+' | tr ' ' ',').log"
"$bench" +verilator+rand+reset+2 "$@" > "$log" 2>&1 || true
grep -v '^- ' "$log" | grep -v "^BENCH " || true
if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
  echo "pass partition $*"
else
  echo "FAIL partition $*: $(grep -m 1 -E 'BENCH FAIL|%Error|Assertion' "$log")"
  exit 1
fi
