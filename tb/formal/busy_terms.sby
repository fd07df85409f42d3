# ----------------------------------------------------------------------------
# busy_terms.sby : proof of the overlap buffer's busy cover
# ----------------------------------------------------------------------------

[tasks]
good
planted

[options]
mode prove
depth 32
multiclock on

[engines]
smtbmc yices

[script]
read_slang skt_pkg.sv skt_reset_sync.sv skt_clock_gate.sv skt_frame_seq.sv skt_overlap.sv skt_window.sv skt_regfile_64x64.sv skt_ram_128x64.sv asap7_cells.v busy_memories.sv
read_verilog -formal -sv busy_terms.sv
prep -top busy_terms

[files]
rtl/skt_pkg.sv
rtl/skt_reset_sync.sv
rtl/skt_clock_gate.sv
rtl/skt_frame_seq.sv
rtl/skt_overlap.sv
rtl/skt_regfile_64x64.sv
rtl/skt_ram_128x64.sv
tb/cells/asap7_cells.v
tb/formal/busy_memories.sv
tb/formal/busy_terms.sv
good: rtl/skt_window.sv

# Written by make busy-proof-case from the window and a planted fault
planted: build/busy_terms/planted/skt_window.sv
