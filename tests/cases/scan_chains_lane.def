VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 38610 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
    - scan_enable_buffer BUFx4f_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - scan_in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - scan_in_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 13000 20000 ) N ;
    - u_core.first_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 15000 20000 ) N ;
    - rebuffer0 INVx1_ASAP7_75t_R + PLACED ( 16000 20000 ) N ;
    - rebuffer1 INVx2_ASAP7_75t_R + PLACED ( 16500 20000 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + PLACED ( 17000 20000 ) N ;
    - rebuffer3 INVx3_ASAP7_75t_R + PLACED ( 17500 20000 ) N ;
    - rebuffer4 BUFx4f_ASAP7_75t_R + PLACED ( 18000 20000 ) N ;
    - rebuffer5 BUFx6f_ASAP7_75t_R + PLACED ( 18500 20000 ) N ;
    - rebuffer6 INVx1_ASAP7_75t_R + PLACED ( 19000 20000 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_R + PLACED ( 19500 20000 ) N ;
    - rebuffer8 INVx2_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_R + PLACED ( 21000 20000 ) N ;
    - u_fifo.rd_count_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 22000 20000 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 31000 20000 ) N ;
    - scan_in_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 12000 22700 ) N ;
    - scan_in_gate_1 AND2x2_ASAP7_75t_R + PLACED ( 13000 22700 ) N ;
    - u_core.first_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 15000 22700 ) N ;
    - scan_out_gate_1 AND2x2_ASAP7_75t_R + PLACED ( 30000 22700 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 31000 22700 ) N ;
    - scan_in_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 12000 25400 ) N ;
    - scan_in_gate_2 AND2x2_ASAP7_75t_R + PLACED ( 13000 25400 ) N ;
    - u_core.first_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 15000 25400 ) N ;
    - scan_out_gate_2 AND2x2_ASAP7_75t_R + PLACED ( 30000 25400 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 31000 25400 ) N ;
    - scan_in_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 12000 28100 ) N ;
    - scan_in_gate_3 AND2x2_ASAP7_75t_R + PLACED ( 13000 28100 ) N ;
    - u_core.first_q\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 15000 28100 ) N ;
    - scan_out_gate_3 AND2x2_ASAP7_75t_R + PLACED ( 30000 28100 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 31000 28100 ) N ;
END COMPONENTS
PINS 9 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 10000 40000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 10960 40000 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 11920 40000 ) S ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 12880 40000 ) S ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 13840 40000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 14800 40000 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 15760 40000 ) S ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 16720 40000 ) S ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 17680 40000 ) S ;
END PINS
NETS 37 ;
    - scan_en ( PIN scan_en ) ( scan_enable_buffer A ) ( scan_in_gate_0 B ) ( scan_in_gate_1 B ) ( scan_in_gate_2 B ) ( scan_in_gate_3 B ) + USE SIGNAL ;
    - scan_en_tree ( scan_enable_buffer Y ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) ( scan_out_gate_2 B ) ( scan_out_gate_3 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer_0 A ) + USE SIGNAL ;
    - scan_in_b0 ( scan_in_buffer_0 Y ) ( scan_in_gate_0 A ) + USE SIGNAL ;
    - scan_in_chain_0 ( scan_in_gate_0 Y ) ( u_core.first_q\[0\] SI ) + USE SIGNAL ;
    - first_qn_0 ( u_core.first_q\[0\] QN ) ( rebuffer0 A ) + USE SIGNAL ;
    - rebuffer_net0 ( rebuffer0 Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - rebuffer_net1 ( rebuffer1 Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - rebuffer_net2 ( rebuffer2 Y ) ( rebuffer3 A ) + USE SIGNAL ;
    - rebuffer_net3 ( rebuffer3 Y ) ( rebuffer4 A ) + USE SIGNAL ;
    - rebuffer_net4 ( rebuffer4 Y ) ( rebuffer5 A ) + USE SIGNAL ;
    - rebuffer_net5 ( rebuffer5 Y ) ( rebuffer6 A ) + USE SIGNAL ;
    - rebuffer_net6 ( rebuffer6 Y ) ( rebuffer7 A ) + USE SIGNAL ;
    - rebuffer_net7 ( rebuffer7 Y ) ( rebuffer8 A ) + USE SIGNAL ;
    - rebuffer_net8 ( rebuffer8 Y ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( u_fifo.rd_count_q\[0\] SI ) + USE SIGNAL ;
    - second_qn ( u_fifo.rd_count_q\[0\] QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_out_g0 ( scan_out_gate_0 Y ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out_chain_0 ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_in_buffer_1 A ) + USE SIGNAL ;
    - scan_in_b1 ( scan_in_buffer_1 Y ) ( scan_in_gate_1 A ) + USE SIGNAL ;
    - scan_in_chain_1 ( scan_in_gate_1 Y ) ( u_core.first_q\[1\] SI ) + USE SIGNAL ;
    - first_qn_1 ( u_core.first_q\[1\] QN ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - scan_out_g1 ( scan_out_gate_1 Y ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out_chain_1 ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_in_buffer_2 A ) + USE SIGNAL ;
    - scan_in_b2 ( scan_in_buffer_2 Y ) ( scan_in_gate_2 A ) + USE SIGNAL ;
    - scan_in_chain_2 ( scan_in_gate_2 Y ) ( u_core.first_q\[2\] SI ) + USE SIGNAL ;
    - first_qn_2 ( u_core.first_q\[2\] QN ) ( scan_out_gate_2 A ) + USE SIGNAL ;
    - scan_out_g2 ( scan_out_gate_2 Y ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out_chain_2 ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_in_buffer_3 A ) + USE SIGNAL ;
    - scan_in_b3 ( scan_in_buffer_3 Y ) ( scan_in_gate_3 A ) + USE SIGNAL ;
    - scan_in_chain_3 ( scan_in_gate_3 Y ) ( u_core.first_q\[3\] SI ) + USE SIGNAL ;
    - first_qn_3 ( u_core.first_q\[3\] QN ) ( scan_out_gate_3 A ) + USE SIGNAL ;
    - scan_out_g3 ( scan_out_gate_3 Y ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out_chain_3 ( scan_out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
