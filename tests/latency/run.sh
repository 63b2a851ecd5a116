#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${LATENCY_BUILD:-$root/build/tb/latency}"
cd "$root"
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing -j "${JOBS:-4}" -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module latency_tb -y tb/models $files model/attn_model_pkg.sv tests/latency/latency_tb.sv \
  -Mdir "$out" > "$out.log" 2>&1 || { grep -E "%Error" "$out.log"; exit 1; }
"$out/Vlatency_tb" "$@"
