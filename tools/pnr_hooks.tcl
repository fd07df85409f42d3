# ----------------------------------------------------------------------------
# pnr_hooks.tcl : router settings picked up by the layout steps
# ----------------------------------------------------------------------------

proc hook_setup {} {
    # Repairs and reports aim at the sign-off timer's reading, with ports on
    # the mean clock arrival as the constraints give them.
    set_signoff_aim -placed

    # Reset gates between ports and registers stay, so that the layout's
    # netlist still pairs register by register with the RTL.
    set_opt_config -keep_reset_gates 1
}
