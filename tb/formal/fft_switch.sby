# ----------------------------------------------------------------------------
# fft_switch.sby : lane mutant 97 (stage 4 switch held active) changes no
#                  bin that the lane reads
# ----------------------------------------------------------------------------
# Run by make fft-switch-proof (tasks mutant and reader) and make
# fft-switch-proof-case (task planted) in a build folder that holds copies of
# the files below. skt_fft_m97.sv is written there from rtl/skt_fft.sv by
# tests/cases/fft_switch_m97.sed (mutant) or by
# tests/cases/fft_switch_early_end.sed (planted), with the module renamed.
#
# mutant:  the miter of fft_switch.sv; k-induction needs a depth above the
#          84 cycles that a difference mark can stay in stages 4 to 8.
# planted: the same miter on a copy whose stage 4 switch ends its count one
#          input early; it must fail on bins_a_equal or bins_b_equal. Its
#          induction step fails; a reachable trace needs about 265 steps.
# reader:  fft_switch_reader.sv, the power unit and the accumulator. The
#          accumulator's own assertions are taken out, because the harness's
#          inputs are free and break the lane rules that they check.

[tasks]
mutant
planted
reader

[options]
mode prove
multiclock off
mutant: depth 90
planted: depth 90
reader: depth 3

[engines]
smtbmc yices

[script]
plugin -i slang
mutant: read_slang --top fft_switch skt_pkg.sv skt_fft_commutator.sv skt_fft_butterfly.sv skt_fft_delay.sv skt_fft_twiddle.sv skt_fft_twiddle_rom.sv skt_regfile_64x64.sv fft_switch_memories.sv skt_fft.sv skt_fft_m97.sv fft_switch.sv
planted: read_slang --top fft_switch skt_pkg.sv skt_fft_commutator.sv skt_fft_butterfly.sv skt_fft_delay.sv skt_fft_twiddle.sv skt_fft_twiddle_rom.sv skt_regfile_64x64.sv fft_switch_memories.sv skt_fft.sv skt_fft_m97.sv fft_switch.sv
reader: read_slang --top fft_switch_reader skt_pkg.sv skt_square.sv skt_power.sv skt_regfile_128x64.sv skt_accum.sv fft_switch_memories.sv fft_switch_reader.sv
mutant: prep -top fft_switch
planted: prep -top fft_switch
reader: prep -top fft_switch_reader
reader: chformal -remove a:src=*skt_accum.sv*
flatten
opt_clean

[files]
skt_pkg.sv
fft_switch_memories.sv
mutant: skt_fft_commutator.sv
mutant: skt_fft_butterfly.sv
mutant: skt_fft_delay.sv
mutant: skt_fft_twiddle.sv
mutant: skt_fft_twiddle_rom.sv
mutant: skt_regfile_64x64.sv
mutant: skt_fft.sv
mutant: skt_fft_m97.sv
mutant: fft_switch.sv
planted: skt_fft_commutator.sv
planted: skt_fft_butterfly.sv
planted: skt_fft_delay.sv
planted: skt_fft_twiddle.sv
planted: skt_fft_twiddle_rom.sv
planted: skt_regfile_64x64.sv
planted: skt_fft.sv
planted: skt_fft_m97.sv
planted: fft_switch.sv
reader: skt_square.sv
reader: skt_power.sv
reader: skt_regfile_128x64.sv
reader: skt_accum.sv
reader: fft_switch_reader.sv
