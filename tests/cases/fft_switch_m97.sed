# Lane mutant 97: the stage 4 switch's in_active held at 1 after its first
# start (rtl/skt_fft.sv, g_stage[4].g_switch), for make fft-switch-proof
s/^\(          in_active   <= \)(in_position != 7'd127);$/\1(s == 4) ? 1'b1 : (in_position != 7'd127);/
