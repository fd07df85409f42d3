# ----------------------------------------------------------------------------
# trunk.tcl : clock trunk and regional gates along the north strip
# ----------------------------------------------------------------------------

set trunk_buffer  BUFx16f_ASAP7_75t_R
set trunk_rows    [dict create]
foreach row [$block getRows] {
  dict lappend trunk_rows [[$row getBBox] yMin] $row
}

# A trunk cell goes to the first free sites at or right of x in the row at
# y. Rows beside macros are cut, so the piece that holds x is taken.
proc trunk_place {inst x y} {
  set block [flow_block]
  set row_y [flow_dbu [expr {$::core_margin + floor(($y - $::core_margin) / $::row_height) * $::row_height}]]
  set row ""
  foreach piece [dict get $::trunk_rows $row_y] {
    set box [$piece getBBox]
    if {[$box xMin] <= [flow_dbu $x] && [flow_dbu $x] < [$box xMax]} {
      set row $piece
    }
  }
  if {$row eq ""} {
    error "trunk: no row at ($x, $y) for [$inst getName]"
  }
  set site [flow_dbu $::site_width]
  set origin [[$row getBBox] xMin]
  set left [expr {$origin + int(ceil(double([flow_dbu $x] - $origin) / $site)) * $site}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  while {1} {
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMin] < $left + $width && $left < [$box xMax] && [$box yMin] < $row_y + $height && $row_y < [$box yMax]} {
        set free 0
        set left [expr {$origin + int(ceil(double([$box xMax] - $origin) / $site)) * $site}]
        break
      }
    }
    if {$free} {
      break
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

proc trunk_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "trunk: net [$net getName] has no driver"
  }
  return [$driver getInst]
}

proc trunk_new_net {name} {
  return [odb::dbNet_create [flow_block] $name]
}

# ----------------------------------------------------------------------------
# Parts by query
# ----------------------------------------------------------------------------

# Each lane's gates are the cells that drive its two core clock pins; the
# root is what drives their clock inputs.
for {set index 0} {$index < $lane_count} {incr index} {
  set lane [$block findInst u_lane$index]
  set gated_gate($index) [trunk_driver [[$lane findITerm core_clk_gated] getNet]]
  set free_gate($index)  [trunk_driver [[$lane findITerm core_clk_free] getNet]]
  set pin_box [[$lane findITerm core_clk_gated] getBBox]
  set lane_pin_x($index) [flow_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
}
set root_net [[$gated_gate(0) findITerm CLK] getNet]
set root [trunk_driver $root_net]
puts "trunk: root [$root getName], net [$root_net getName], [llength [$root_net getITerms]] pins"

# ----------------------------------------------------------------------------
# Gates beside the lane pins, root under the core_clk pin
# ----------------------------------------------------------------------------

set strip_y [expr {$lane_top + $macro_halo + 2 * $row_height}]
for {set index 0} {$index < $lane_count} {incr index} {
  set width [flow_microns [[$gated_gate($index) getMaster] getWidth]]
  trunk_place $gated_gate($index) [expr {$lane_pin_x($index) - $width - 1.0}] $strip_y
  trunk_place $free_gate($index)  [expr {$lane_pin_x($index) + 1.0}] $strip_y
}
set trunk_y [expr {$strip_y + 4 * $row_height}]
trunk_place $root $centre [expr {$die_height - $core_margin - 2 * $row_height}]

# ----------------------------------------------------------------------------
# Decision gate in the spine, forwarded clock at the AXI4-Lite pins
# ----------------------------------------------------------------------------

# The decision gate is the one that clocks the floor memory. It stands on
# the spine's axis, halfway down the memory columns, among its registers.
set floor_ram [lindex [flow_macros_matching u_decision.u_floor_ram*] 0]
set decision_gate [trunk_driver [[$floor_ram findITerm clk] getNet]]
set floor_box [$floor_ram getBBox]
set width [flow_microns [[$decision_gate getMaster] getWidth]]
trunk_place $decision_gate [expr {$centre - $width / 2}] \
  [expr {($lane_top + [flow_microns [$floor_box yMin]]) / 2}]
puts "trunk: decision gate [$decision_gate getName]"

# The buffer of axi_clk_out waits beside its pin, where the register file's
# port flops gather, for a leaf of the axi_clk tree.
set forward_term [$block findBTerm axi_clk_out]
set forward_buffer [trunk_driver [$forward_term getNet]]
set pin_box [$forward_term getBBox]
trunk_place $forward_buffer [flow_microns [$pin_box xMin]] [expr {$die_height - $core_margin - 3 * $row_height}]
puts "trunk: forwarded clock buffer [$forward_buffer getName]"

# ----------------------------------------------------------------------------
# Balanced tree from the root to the taps
# ----------------------------------------------------------------------------

# Sinks of the root other than the lane gates hang on the top's own tap.
set lane_sinks {}
for {set index 0} {$index < $lane_count} {incr index} {
  lappend lane_sinks [$gated_gate($index) getName] [$free_gate($index) getName]
}
set top_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] eq $root} {
    continue
  }
  if {[lsearch -exact $lane_sinks [[$iterm getInst] getName]] < 0} {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}

set trunk_count 0
proc trunk_buffer_at {x y input_net output_name} {
  set inst [odb::dbInst_create [flow_block] [[ord::get_db] findMaster $::trunk_buffer] clock_trunk_$::trunk_count]
  incr ::trunk_count
  trunk_place $inst $x $y
  [$inst findITerm A] connect $input_net
  set net [trunk_new_net $output_name]
  [$inst findITerm Y] connect $net
  return $net
}

# A leg longer than the repeater spacing gets buffers along it. Legs of one
# level are equally long, so every lane tap passes as many buffers.
set trunk_spacing 60.0
proc trunk_leg {input_net from_x to_x name} {
  set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / $::trunk_spacing)))}]
  set net $input_net
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
    set net [trunk_buffer_at $x $::trunk_y $net ${name}_$step]
  }
  return [list $net [expr {$steps - 1}]]
}

# Lanes are halved at each level; a buffer stands at the middle of its half.
proc trunk_tree {input_net parent_x lanes level depth} {
  set first [lindex $lanes 0]
  set last  [lindex $lanes end]
  set x [expr {($::lane_pin_x($first) + $::lane_pin_x($last)) / 2.0}]
  lassign [trunk_leg $input_net $parent_x $x clock_leg_${level}_$first] net repeaters
  incr depth [expr {$repeaters + 1}]
  if {[llength $lanes] == 1} {
    set net [trunk_buffer_at $x $::trunk_y $net clock_tap_lane$first]
    [$::gated_gate($first) findITerm CLK] connect $net
    [$::free_gate($first) findITerm CLK] connect $net
    set ::tap_depth($first) $depth
    return
  }
  set net [trunk_buffer_at $x $::trunk_y $net clock_trunk_${level}_$first]
  set half [expr {[llength $lanes] / 2}]
  trunk_tree $net $x [lrange $lanes 0 [expr {$half - 1}]] [expr {$level + 1}] $depth
  trunk_tree $net $x [lrange $lanes $half end] [expr {$level + 1}] $depth
}

set all_lanes {}
for {set index 0} {$index < $lane_count} {incr index} {
  lappend all_lanes $index
}
trunk_tree $root_net $centre $all_lanes 0 0

# The top's tap passes as many buffers as a lane tap, so that both arrive
# together at the start of their own trees.
set depth $tap_depth(0)
for {set index 1} {$index < $lane_count} {incr index} {
  if {$tap_depth($index) != $depth} {
    error "trunk: lane $index taps after $tap_depth($index) buffers, lane 0 after $depth"
  }
}
set net $root_net
for {set step 0} {$step < $depth} {incr step} {
  set name [expr {$step == $depth - 1 ? "clock_tap_top" : "clock_trunk_top_$step"}]
  set net [trunk_buffer_at $centre $trunk_y $net $name]
}
foreach iterm $top_sinks {
  $iterm connect $net
}
puts "trunk: $trunk_count buffers, $depth from the root to each tap, [llength $top_sinks] sinks on the top's tap"
