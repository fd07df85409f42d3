#!/bin/sh
# ----------------------------------------------------------------------------
# lc_run.sh : build and run one lane unit testbench
# ----------------------------------------------------------------------------
# Usage: lc_run.sh NAME [EXTRA_FILES...]
set -e
name=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_lane/$name
mkdir -p "$out"
cd "$root"
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$name" -Mdir "$out" -o "$name" \
  -f tb/unit/lc_lane_files.f "$@" tb/unit/$name.sv > "$out/build.log" 2>&1
timeout 600 "$out/$name"
