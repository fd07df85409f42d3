#!/bin/sh
# ----------------------------------------------------------------------------
# dp_run.sh : build and run the datapath chain test
# ----------------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit_datapath}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal --top-module dp_chain_tb \
  -Mdir "$build/obj_chain" -o dp_chain_tb \
  "$root/rtl/skt_pkg.sv" "$root/rtl/skt_overlap.sv" "$root/rtl/skt_window.sv" \
  "$root/rtl/skt_fft.sv" "$root/rtl/skt_fft_commutator.sv" "$root/rtl/skt_fft_delay.sv" \
  "$root/rtl/skt_fft_butterfly.sv" "$root/rtl/skt_fft_twiddle.sv" \
  "$root/rtl/skt_fft_twiddle_rom.sv" "$root/rtl/skt_power.sv" "$root/rtl/skt_square.sv" \
  "$root/rtl/skt_regfile_64x64.sv" "$root/rtl/skt_ram_128x64.sv" \
  "$root/macros/fakeregfile_64x64.v" "$root/macros/fakeram7_128x64.v" \
  "$root/tb/unit/dp_chain_tb.sv" > "$build/build.log"

status=0
for seed in ${SEEDS:-1 2 3}; do
  for shift in ${SHIFTS:-0 13 22 31}; do
    python3 "$root/tb/unit/dp_ref.py" gen "$seed" "$build/stim_$seed.txt"
    "$build/obj_chain/dp_chain_tb" +stim="$build/stim_$seed.txt" \
      +out="$build/result_${seed}_$shift.txt" +shift="$shift" > "$build/sim_${seed}_$shift.log" || status=1
    if grep -q "Error" "$build/sim_${seed}_$shift.log"; then
      status=1
    fi
    printf 'seed %s shift %s: ' "$seed" "$shift"
    python3 "$root/tb/unit/dp_ref.py" check "$seed" "$build/result_${seed}_$shift.txt" "$shift" || status=1
  done
done
exit $status
