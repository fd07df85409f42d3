# ----------------------------------------------------------------------------
# fft_tag.sby : proof that lane mutant 111 (fft_sweep loaded every cycle)
#               changes nothing the lane reads
# ----------------------------------------------------------------------------
# Run by make fft-tag-proof in a folder that holds the RTL, the harness and
# skt_fft_mutant.sv, the transform with tests/cases/fft_sweep_every_cycle.sed
# applied. The accumulator's own assertions are taken out, because the
# harness's inputs are free and break the lane rules that they check. The
# small memories (pass tags, delay lines) are mapped to registers, which
# the solver takes far faster than arrays. The proof is 1-inductive; the
# depth lets the base case show the planted fault's trace, 10 steps long.

[options]
mode prove
depth 14
multiclock off

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top fft_tag skt_pkg.sv skt_fft_twiddle_rom.sv skt_fft_twiddle.sv skt_fft_butterfly.sv skt_fft_delay.sv skt_fft_commutator.sv skt_fft.sv skt_fft_mutant.sv skt_square.sv skt_power.sv skt_accum.sv fft_tag.sv
prep -top fft_tag
memory_map
chformal -remove a:src=*skt_accum.sv*
setundef -anyseq

[files]
skt_pkg.sv
skt_fft_twiddle_rom.sv
skt_fft_twiddle.sv
skt_fft_butterfly.sv
skt_fft_delay.sv
skt_fft_commutator.sv
skt_fft.sv
skt_fft_mutant.sv
skt_square.sv
skt_power.sv
skt_accum.sv
fft_tag.sv
