# Planted fault for make fft-switch-proof-case: the stage 4 switch ends its
# count one input early, so that the last pair of each pass is not swapped
s/^\(          in_active   <= \)(in_position != 7'd127);$/\1(s == 4) ? (in_position != 7'd126) : (in_position != 7'd127);/
