VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 92772 279450 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1678 BY 1 STEP 54 0 ;
ROW ROW_1026 asap7sc7p5t 1080 278100 N DO 1678 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_accum.u_bank0.u_macro fakeregfile_128x64 + FIXED ( 1080 244620 ) FN ;
    - u_accum.u_bank1.u_macro fakeregfile_128x64 + FIXED ( 1080 206820 ) FN ;
    - u_accum.u_bank2.u_macro fakeregfile_128x64 + FIXED ( 83332 244620 ) N ;
    - u_accum.u_bank3.u_macro fakeregfile_128x64 + FIXED ( 83332 206820 ) N ;
    - u_fft.u_delay_in.u_macro fakeregfile_64x64 + FIXED ( 1080 174690 ) FN ;
    - u_fft.u_delay_out.u_macro fakeregfile_64x64 + FIXED ( 83332 174690 ) N ;
    - u_overlap.u_buffer.u_macro fakeregfile_64x64 + FIXED ( 1080 142560 ) FN ;
    - u_window.u_coef.u_macro fakeram7_128x64 + FIXED ( 74972 149040 ) FN ;
    - u_ingest.word_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
    - u_ingest.near_window BUFx2_ASAP7_75t_R + PLACED ( 73000 150000 ) N ;
    - u_fifo.wr_gray\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 50000 20000 ) N ;
END COMPONENTS
PINS 9 ;
    - core_clk_free + NET core_clk_free + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 45372 279450 ) S ;
    - core_clk_gated + NET core_clk_gated + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 46332 279450 ) S ;
    - gate_en + NET gate_en + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 47292 279450 ) S ;
    - lane_valid + NET lane_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 20172 279450 ) S ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 30012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 60012 279450 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -12 0 ) ( 12 60 ) + PLACED ( 61012 279450 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 62012 279450 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 63012 279450 ) S ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingest.word_q_reg SI ) + USE SIGNAL ;
    - lane_clk ( PIN lane_clk ) ( u_ingest.word_q_reg CLK ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_fifo.wr_gray\[0\] SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_fifo.wr_gray\[0\] QN ) + USE SIGNAL ;
END NETS
END DESIGN
