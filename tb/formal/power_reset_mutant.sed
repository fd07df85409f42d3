# Survivor 109 of the top's mutation run, applied to a copy of skt_power for
# the power-reset proof: the lane's synchronized core reset stuck at 1 in the
# logic of valid_delay, so that the shift register is never cleared and
# keeps shifting fft_valid in reset. It is the only reset term of the file.
s/^    if (!rst_n) begin$/    if (!1'b1) begin/
