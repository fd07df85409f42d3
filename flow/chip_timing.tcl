# ----------------------------------------------------------------------------
# chip_timing.tcl : the top's views timed alone in a chip
# ----------------------------------------------------------------------------

set platform  $::env(FLOW_PLATFORM)
set mode      $::env(CHIP_MODE)
set corner    $::env(CHIP_CORNER)
set code      [dict get {slow SS fast FF} $corner]
set views     $::env(CHIP_VIEWS)
set out_path  $::env(CHIP_OUT)
set instance  u_skt
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ============================================================================
# Interfaces
# ============================================================================

# Each interface is a direction, the block's pins and the checks that the
# chip constraints keep on them. In functional mode the scan ports keep
# their hold check alone.
set scan_checks [expr {$mode eq "func" ? "hold" : "setup hold"}]
set interfaces [dict create \
  axil_inputs    [list input  {s_axil_*}                 {setup hold}] \
  axil_outputs   [list output {s_axil_* irq}             {setup hold}] \
  stream_inputs  [list input  {m_axis_*}                 {setup hold}] \
  stream_outputs [list output {m_axis_*}                 {setup hold}] \
  lane_links     [list input  {lane_data* lane_valid*}   {setup hold}] \
  scan_inputs    [list input  {scan_in*}                 $scan_checks] \
  scan_outputs   [list output {scan_out*}                $scan_checks]]

# Pins that carry no data check in the mode: clocks, test controls held by
# case analysis and resets, which have no timing check in functional mode
# and are held inactive in shift. In shift the lane clocks reach no register.
set quiet_pins {core_clk scan_clk axi_clk_out test_mode scan_en core_rst_n axi_rst_n lane_rst_n* lane_clk*}

# Report items
set items {}
dict for {name interface} $interfaces {
  lappend items ${name}_pins ${name}_no_arc
  foreach check [lindex $interface 2] {
    lappend items ${name}_${check}_ps ${name}_${check}_untimed
  }
}
lappend items other_pins wrong_direction_delays
set values [dict create]
foreach item $items {
  dict set values $item unknown
}

# The whole file is written again after each figure, so that a crash
# leaves the figures not yet measured as unknown.
proc chip_set {item value} {
  dict set ::values $item $value
  file mkdir [file dirname $::out_path]
  set out [open $::out_path.new w]
  foreach name $::items {
    puts $out [format "%-36s %s" $name/$::mode/$::code [dict get $::values $name]]
  }
  close $out
  file rename -force $::out_path.new $::out_path
  puts "chip: $item/$::mode/$::code $value"
}

file delete -force $out_path
chip_set [lindex $items 0] unknown

# ============================================================================
# Views and the chip
# ============================================================================

# One view of the block and the kit's buffers of the same corner, which
# drive the chip's inputs
set view [expr {$mode eq "func" ? "skt_top_$corner" : "skt_top_shift_$corner"}]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
read_liberty $views/$view.lib

# The chip is the block alone, each pin tied to a chip port of its name. It
# is written from the view's own pins.
set lib_cell [get_lib_cells $view/skt_top]
set buses [dict create]
set declarations {}
set ports {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_directions $base $direction
  } else {
    lappend declarations "  $direction $name;"
    lappend ports $name
  }
}
dict for {base bits} $buses {
  set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
  lappend declarations "  [dict get $bus_directions $base] $range $base;"
  lappend ports $base
}
set netlist [file rootname $out_path].v
set out [open $netlist w]
puts $out "module skt_chip ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  skt_top $instance ("
puts $out [join [lmap port $ports {string cat "    ." $port ( $port )}] ",\n"]
puts $out "  );"
puts $out "endmodule"
close $out

read_verilog $netlist
link_design skt_chip

# Constraints
# The chip's wires are left out. Its ports drive and load the block as the
# block's own constraints have them.
set skt_instance $instance
set skt_mode $mode
set skt_views $views
read_sdc $::env(CHIP_SDC)

# The chip is timed as after its own tree is built, with every clock
# propagated.
set_propagated_clock [get_clocks -filter "is_virtual == 0" *]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ============================================================================
# Port delays against direction
# ============================================================================

# A delay on a pin of the other direction times nothing that the budget
# means. The constraints as read are written out and each delay's pins
# looked up.
set sdc_copy [file rootname $out_path].sdc
write_sdc $sdc_copy
set wrong 0
set delayed 0
set unread 0
set source [open $sdc_copy]
foreach line [split [read $source] \n] {
  if {![regexp {^set_(input|output)_delay } $line -> kind]} {
    continue
  }
  set lists [regexp -all -inline {\[get_pins (?:\{[^\}]*\}|[^\s\]]+)\]} $line]
  if {[llength $lists] == 0} {
    continue
  }
  regexp {\[get_pins \{?([^\}]*?)\}?\]$} [lindex $lists end] -> names
  set found [get_pins -quiet $names]
  if {[llength $found] == 0} {
    puts "chip: no pin found for $line"
    incr unread
  }
  incr delayed [llength $found]
  foreach pin $found {
    if {[get_property $pin direction] ne $kind} {
      puts "chip: $kind delay on [get_full_name $pin], an [get_property $pin direction]"
      incr wrong
    }
  }
}
close $source
chip_set wrong_direction_delays [expr {$delayed == 0 || $unread > 0 ? "unknown" : $wrong}]

# ============================================================================
# Slack at each interface
# ============================================================================

# A pin has an arc of the view when one of the block's own pins leads to
# it: a check from a clock pin at an input, a clock-to-output or combinational
# arc at an output. Pins without one are counted apart, since the block
# itself times nothing there (unread bits, for example).
proc chip_has_arc {pin} {
  foreach edge [get_timing_edges -to $pin] {
    if {[string match $::instance/* [get_full_name [get_property $edge from_pin]]]} {
      return 1
    }
  }
  return 0
}

# Slack is rounded down, so that a miss of a few femtoseconds stays
# negative. A check that no path reaches is untimed.
set path_file [file rootname $out_path].paths.rpt
file delete -force $path_file
set assigned [dict create]
dict for {name interface} $interfaces {
  lassign $interface direction patterns checks
  set pins [get_pins -quiet -filter "direction == $direction" [lmap pattern $patterns {string cat $instance/ $pattern}]]
  set timed {}
  set no_arc 0
  foreach pin $pins {
    dict set assigned [get_full_name $pin] 1
    if {[chip_has_arc $pin]} {
      lappend timed $pin
    } else {
      incr no_arc
    }
  }
  chip_set ${name}_pins [llength $timed]
  chip_set ${name}_no_arc $no_arc

  foreach check $checks {
    set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
    set worst {}
    set worst_pin {}
    set untimed 0
    foreach pin $timed {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr untimed
        continue
      }
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    chip_set ${name}_${check}_untimed $untimed
    if {$worst ne {}} {
      chip_set ${name}_${check}_ps [format %.1f [expr {floor($worst * 10.0) / 10.0}]]
      set report [open $path_file a]
      puts $report "$name $check/$mode/$code: [get_full_name $worst_pin]"
      close $report
      report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -through $worst_pin \
        -format full_clock_expanded >> $path_file
    }
  }
}

# Every data pin must stand in an interface or among the quiet pins, so
# that a pin added to the block cannot go unchecked.
foreach pin [get_pins [lmap pattern $quiet_pins {string cat $instance/ $pattern}]] {
  dict set assigned [get_full_name $pin] 1
}
set other 0
foreach pin [get_pins $instance/*] {
  set name [get_full_name $pin]
  if {![dict exists $assigned $name]} {
    puts "chip: $name stands in no interface"
    incr other
  }
}
chip_set other_pins $other

puts [read [open $out_path]]
