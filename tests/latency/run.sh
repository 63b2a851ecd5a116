#!/bin/sh
# Runs the latency bench on the RTL, built by 'make latency-bench' into
# LATENCY_BUILD; the arguments are the run's plusargs.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bench="${LATENCY_BUILD:?built by make latency-bench}/Vlatency_tb"
test -x "$bench" || { echo "no latency bench at $bench: make latency-bench"; exit 1; }
"$bench" "$@"
