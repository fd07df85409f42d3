# ----------------------------------------------------------------------------
# fft_tag_readers.ys : the lane's readers of the transform's sweep flag
# ----------------------------------------------------------------------------
# Run by make fft-tag-proof on skt_lane, read with its hierarchy kept. The
# proof in fft_tag.sv compares the design and mutant 111 at the power stage
# and at the accumulator's s0_clear; these checks make sure that nothing
# else in the lane reads the sweep flag, so that they decide all the lane
# sees of it. A select that counts otherwise stops yosys with an error.

proc
opt_clean

# In the lane, fft_sweep goes to the power stage alone, and pw_sweep to the
# accumulator alone
select -assert-count 1 skt_lane/w:fft_sweep %co1 skt_lane/c:* %i
select -assert-count 1 skt_lane/w:fft_sweep %co1 skt_lane/c:u_power %i
select -assert-count 1 skt_lane/w:pw_sweep %co1 skt_lane/c:* %i
select -assert-count 1 skt_lane/w:pw_sweep %co1 skt_lane/c:u_accum %i

# In the power stage, the tags reach none of the powers (the whole tag word
# is followed, so the check is coarser than the sweep bit)
select -assert-none skt_power*/w:fft_sweep %co* skt_power*/w:pw_p_a skt_power*/w:pw_p2_a skt_power*/w:pw_p_b skt_power*/w:pw_p2_b %u %u %u %i

# In the accumulator, pw_sweep is read by the s0_sweep register alone, and
# s0_sweep by one cell, whose only output is s0_clear
select -assert-count 1 skt_accum*/w:pw_sweep %co1 skt_accum*/c:* %i
select -assert-count 1 skt_accum*/w:pw_sweep %co1 skt_accum*/w:s0_sweep %ci1 %i skt_accum*/c:* %i
select -assert-count 1 skt_accum*/w:s0_sweep %co1 skt_accum*/c:* %i
select -assert-count 2 skt_accum*/w:s0_sweep %co2 skt_accum*/w:* %i
select -assert-count 1 skt_accum*/w:s0_sweep %co2 skt_accum*/w:s0_clear %i
