# Lane mutant 111 of sign-off's mutation run, as a copy of the transform:
# the condition of the tag load is stuck at 1 in the logic of fft_sweep
# alone, so fft_sweep is reloaded from tag_slot[tag_read] in every cycle
# while fft_kind and fft_keep keep the design's load. The module is renamed,
# so that the proof can hold the design and the mutant side by side.
s/^module skt_fft$/module skt_fft_mutant/
s/^      {fft_kind, fft_keep, fft_sweep} <= tag_slot\[tag_read\];$/      {fft_kind, fft_keep} <= tag_slot[tag_read][3:1];\
    end\
    if (1'b1) begin\
      fft_sweep <= tag_slot[tag_read][0];/
