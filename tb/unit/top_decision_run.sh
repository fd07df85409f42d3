#!/bin/sh
# ----------------------------------------------------------------------------
# top_decision_run.sh : build and run the decision test on its vector sets
# ----------------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit_decision}
mkdir -p "$build"
cd "$root"

files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/skt_top.sv"))')
verilator --binary --timing -j 4 -Wno-fatal --assert --top-module top_decision_tb \
  -Mdir "$build/obj" -o top_decision_tb macros/*.v tb/cells/asap7_cells.v $files \
  tb/unit/top_decision_tb.sv > "$build/build.log" 2>&1

status=0
for set in ${SETS:-1 2 3 stall}; do
  if [ "$set" = stall ]; then
    python3 tb/unit/top_decision_ref.py "$build/$set" --seed 4 --stall > /dev/null
  else
    python3 tb/unit/top_decision_ref.py "$build/$set" --seed "$set" > /dev/null
  fi
  timeout 600 "$build/obj/top_decision_tb" +dir="$build/$set" > "$build/run_$set.log" 2>&1 || status=1
  if grep -q "^PASS top_decision_tb" "$build/run_$set.log" && ! grep -q "^FAIL\|%Error\|%Fatal" "$build/run_$set.log"; then
    echo "set $set: PASS"
  else
    echo "set $set: FAIL, see $build/run_$set.log"
    status=1
  fi
done
exit $status
