# Deliberate fault for the scan flush: one more scan flop in the lane that no
# chain passes through, which only the count of scan flops can show.
/^ *BUFx4f_ASAP7_75t_R scan_out_buffer_0 (/i\
 SDFHx1_ASAP7_75t_R scan_flush_unstitched (.CLK(core_clk_free),\
    .D(scan_en),\
    .QN(),\
    .SE(scan_en),\
    .SI(scan_en));
