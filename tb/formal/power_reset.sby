# ----------------------------------------------------------------------------
# power_reset.sby : proof that survivor 109 (lane 3's power delay line never
# reset) cannot change skt_power after a legal core reset
# ----------------------------------------------------------------------------
# The mutant is made by make power-reset-proof from rtl/skt_power.sv with
# tb/formal/power_reset_mutant.sed; the planted task's design copy carries
# tests/cases/power_reset_partial_flush.sed (make power-reset-proof-case).
# What the proof assumes is written at the head of power_reset.sv.

[tasks]
good
planted

[options]
mode prove
depth 24
multiclock on

[engines]
smtbmc yices

[script]
plugin -i slang
read_verilog -formal -sv power_reset_time.sv
read_slang --top power_reset skt_pkg.sv asap7_cells.v fakeregfile_64x64.v skt_clock_mux.sv skt_clock_gate.sv skt_clock_buf.sv skt_clock_root.sv skt_reset_sync.sv skt_frame_seq.sv skt_regfile_64x64.sv skt_fft_delay.sv skt_fft_commutator.sv skt_fft_butterfly.sv skt_fft_twiddle_rom.sv skt_fft_twiddle.sv skt_fft.sv skt_square.sv skt_power.sv skt_power_mutant.sv power_reset.sv
prep -top power_reset
memory_map
opt -fast

[files]
rtl/skt_pkg.sv
tb/cells/asap7_cells.v
macros/fakeregfile_64x64.v
rtl/skt_clock_mux.sv
rtl/skt_clock_gate.sv
rtl/skt_clock_buf.sv
rtl/skt_clock_root.sv
rtl/skt_reset_sync.sv
rtl/skt_frame_seq.sv
rtl/skt_regfile_64x64.sv
rtl/skt_fft_delay.sv
rtl/skt_fft_commutator.sv
rtl/skt_fft_butterfly.sv
rtl/skt_fft_twiddle_rom.sv
rtl/skt_fft_twiddle.sv
rtl/skt_fft.sv
rtl/skt_square.sv
tb/formal/power_reset.sv
tb/formal/power_reset_time.sv
good: rtl/skt_power.sv
good: build/power_reset/good/skt_power_mutant.sv

# Written by make power-reset-proof-case: the power unit with a planted
# fault, and the mutant made from that copy
planted: build/power_reset/planted/skt_power.sv
planted: build/power_reset/planted/skt_power_mutant.sv
