# Deliberate fault for the fft_sweep tag proof: the accumulator's sweep
# start reads the sweep flag without the first flag beside it, so a sweep
# flag that differs inside a pass reaches the clear of the read flags.
s/^  assign s0_clear    = s0_frame & s0_first & s0_sweep;$/  assign s0_clear    = s0_frame \& s0_sweep;/
