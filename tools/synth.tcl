# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------

# Words
set options [dict create -threads 4 -macros {} -boxes {} -views {} -vt {R L} -effort medium]
foreach {name value} $argv {
    if {![dict exists $options $name] && $name ni {-level -files -sdc -out}} {
        error "synth.tcl: unknown word $name"
    }
    dict set options $name $value
}
foreach name {-level -files -sdc -out} {
    if {![dict exists $options $name]} { error "synth.tcl: $name is missing" }
}
set level   [dict get $options -level]
set out     [dict get $options -out]
set kit     $::env(FLOW_HOME)/platforms/asap7
file mkdir $out $out/reports
set_thread_count [dict get $options -threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner only. The first library sets the unit (ps), so the macros,
# whose views are in ns, come last.
set tags {R RVT L LVT SL SLVT}
set libraries {}
foreach vt [dict get $options -vt] {
    set name [dict get $tags $vt]
    foreach group {INVBUF SIMPLE AO OA} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        lappend libraries $kit/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_${stamp}.lib.gz
    }
    lappend libraries $kit/lib/NLDM/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
foreach macro [dict get $options -macros] {
    lappend libraries $kit/lib/NLDM/$macro.lib
}

# A black box is timed by the slow view that its own layout writes, found in
# build/BOX or in the folder given by -views.
set unviewed_boxes {}
foreach box [dict get $options -boxes] {
    set view [dict get $options -views]/${box}_slow.lib
    if {[dict get $options -views] eq ""} { set view build/$box/${box}_slow.lib }
    if {[file exists $view]} {
        lappend libraries $view
    } else {
        lappend unviewed_boxes $box
    }
}
read_liberty $libraries
read_lef [list $kit/lef/asap7_tech_1x_201209.lef \
              {*}[lmap vt [dict get $options -vt] { set _ $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Every flop must have a scan twin for the later swap (DFFHQN to SDFH), so the
# Q-output and latch cells are barred. DFFASRHQNx1 stays: it is the only cell
# for the reset synchronizers, which are kept out of the chains. Scan flops and
# clock gates are placed later or instantiated, never inferred here. The
# fractional-drive cells are barred as in the kit's own flow.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_* DFFLQx4_*
    DHLx* DLLx*
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set list [open [dict get $options -files]]
set sources {}
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list

set read_options [list -top $level -no_translate_off -ignore_assertions]
foreach box [dict get $options -boxes] { lappend read_options -blackbox $box }
read_rtl {*}$read_options $sources

# The ingest FIFO's 32 words of 129 bits are flops by design.
set_memory_limit 8192

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names, polarity and count, so that sign-off's
# register-by-register comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Ports wired only to black boxes without a view are cut, for synthesis
# alone. Their paths hold nothing but port buffers, which synthesis leaves to
# layout, and their times at a box are guesses that no netlist can meet, so
# the whole clock would otherwise be relaxed for them. Layout times them with
# the boxes' own views.
set box_cells {}
foreach box $unviewed_boxes {
    foreach cell [get_cells -filter "is_macro == true && ref_name == $box" *] {
        lappend box_cells [get_full_name $cell]
    }
}

proc boxed_port {port box_cells} {
    set pins [get_pins -quiet -of_objects [get_nets -of_objects $port]]
    foreach pin $pins {
        if {[get_full_name [get_cells -of_objects $pin]] ni $box_cells} { return 0 }
    }
    return [expr {[llength $pins] > 0}]
}

set boxed_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[boxed_port $port $box_cells]} { lappend boxed_inputs $port }
}
set boxed_outputs {}
foreach port [all_outputs] {
    if {[boxed_port $port $box_cells]} { lappend boxed_outputs $port }
}
if {[llength $boxed_inputs]}  { set_false_path -from $boxed_inputs }
if {[llength $boxed_outputs]} { set_false_path -to $boxed_outputs }
if {[llength $unviewed_boxes]} {
    flow_warning "synth.tcl: no timing view of $unviewed_boxes, so [llength $boxed_inputs] inputs and\
        [llength $boxed_outputs] outputs wired only to them are not timed"
}

# Port budgets count from the mean clock arrival at the registers, so the
# estimate takes the tree's depth as zero at the ports. A level with black
# boxes is synthesized without its floorplan, so its estimate leaves out the
# long wires between the boxes and the logic beside them, and it is built
# for 90% of the period to leave that time to layout.
set aim [expr {[llength [dict get $options -boxes]] ? 0.9 : 1}]
set_layout_estimate -figures [list latency 0 aim $aim]

# The 60 ps skew budget of the partition trees is added to the setup
# uncertainty, which the register-to-register estimate would otherwise
# leave out.
set skew_budget 60
foreach {clock uncertainty} {core_clk 20 axi_clk 40} {
    set found [get_clocks -quiet $clock]
    if {[llength $found]} {
        set_clock_uncertainty -setup [expr {$uncertainty + $skew_budget}] $found
    }
}

# Clock cells of the wrappers keep their names for the constraints. An
# always-enabled clock gate would be dissolved otherwise.
set clock_cells [get_cells -hierarchical -quiet {*.u_icg *.u_mux *.u_select_inv *.u_buf}]
if {[llength $clock_cells]} { set_dont_touch $clock_cells }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file delete -force $out/stages
synthesize -effort [dict get $options -effort] -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out/$level.v
report_results              > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage -flat     > $out/reports/cells.txt
report_cell_usage           > $out/reports/cells_by_module.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_self_check           > $out/reports/self_check.txt
write_register_record $out/reports/registers.tsv
