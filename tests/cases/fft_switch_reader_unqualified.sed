# Planted fault for make fft-switch-proof-case: the accumulator adds a power
# whose first flag is set, whether or not it is valid
s/^\(      tag\[0\]\.frame <= \)s0_frame;$/\1s0_frame | s0_first;/
