# ----------------------------------------------------------------------------
# trunk.tcl : clock trunk and regional gates along the north strip
# ----------------------------------------------------------------------------

set trunk_rows    [dict create]
foreach row [$block getRows] {
  dict lappend trunk_rows [[$row getBBox] yMin] $row
}

# A trunk cell goes to the first free sites at or right of x in the row at
# y. Rows beside macros are cut, so the piece that holds x is taken. A
# mirrored cell is flipped about its vertical axis.
proc trunk_place {inst x y {mirrored 0}} {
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
  set orient [$row getOrient]
  if {$mirrored} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  $inst setOrient $orient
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

# The root mux and the lane gates take their SLVT twins, which saves about
# 20 ps of the lane pins' budget.
set db [ord::get_db]
$root swapMaster [$db findMaster [regsub {_[A-Z]+$} [[$root getMaster] getName] _SL]]
for {set index 0} {$index < $lane_count} {incr index} {
  foreach gate [list $gated_gate($index) $free_gate($index)] {
    $gate swapMaster [$db findMaster [regsub {_[A-Z]+$} [[$gate getMaster] getName] _SL]]
  }
}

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
set buffer_width [flow_microns [[[ord::get_db] findMaster $trunk_buffer] getWidth]]
# A tree buffer east of the root is flipped and ends at x where a west one
# starts there, so that the pins of the east half mirror those of the west.
# The buffers at the root are placed as given.
proc trunk_buffer_at {x y input_net output_name {placement tree}} {
  set inst [odb::dbInst_create [flow_block] [[ord::get_db] findMaster $::trunk_buffer] clock_trunk_$::trunk_count]
  incr ::trunk_count
  set mirrored [expr {$placement eq "flipped"}]
  if {$placement eq "tree" && $x > $::centre} {
    set x [expr {$x - $::buffer_width}]
    set mirrored 1
  }
  trunk_place $inst $x $y $mirrored
  [$inst findITerm A] connect $input_net
  set net [trunk_new_net $output_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# A leg longer than the repeater spacing gets buffers evenly along it. Legs
# of one level are equally long, so every lane tap passes as many buffers.
proc trunk_leg {input_net from_x to_x name} {
  set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / $::trunk_spacing)))}]
  set net $input_net
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
    set net [trunk_buffer_at $x $::trunk_y $net ${name}_$step]
  }
  return [list $net [expr {$steps - 1}]]
}

# Lanes are halved at each level, and a buffer stands at the middle of its
# half. The buffer between a pair of lanes is their tap and drives the four
# gates directly, which saves a stage on the way to the lane pins.
proc trunk_tree {input_net parent_x lanes level depth} {
  set first [lindex $lanes 0]
  set last  [lindex $lanes end]
  set x [expr {($::lane_pin_x($first) + $::lane_pin_x($last)) / 2.0}]
  lassign [trunk_leg $input_net $parent_x $x clock_trunk_leg_${level}_$first] net repeaters
  incr depth [expr {$repeaters + 1}]
  if {[llength $lanes] <= 2} {
    set net [trunk_buffer_at $x $::trunk_y $net clock_tap_lanes_$first]
    foreach lane $lanes {
      [$::gated_gate($lane) findITerm CLK] connect $net
      [$::free_gate($lane) findITerm CLK] connect $net
      set ::tap_depth($lane) $depth
    }
    return
  }
  set net [trunk_buffer_at $x $::trunk_y $net clock_trunk_${level}_$first]
  set half [expr {[llength $lanes] / 2}]
  trunk_tree $net $x [lrange $lanes 0 [expr {$half - 1}]] [expr {$level + 1}] $depth
  trunk_tree $net $x [lrange $lanes $half end] [expr {$level + 1}] $depth
}

# The root mux drives one buffer under it, which feeds the top's own tap
# and a buffer for each half, so that no buffer drives both long legs. The
# west half's buffer stands west of the root buffer and the east half's east
# of it, so that both halves start alike.
set trunk_root_net [trunk_buffer_at $centre $trunk_y $root_net clock_trunk_root plain]
set west_net [trunk_buffer_at [expr {$centre - $buffer_width}] $trunk_y $trunk_root_net clock_trunk_west plain]
set east_net [trunk_buffer_at $centre $trunk_y $trunk_root_net clock_trunk_east flipped]
set half [expr {$lane_count / 2}]
set all_lanes {}
for {set index 0} {$index < $lane_count} {incr index} {
  lappend all_lanes $index
}
trunk_tree $west_net $centre [lrange $all_lanes 0 [expr {$half - 1}]] 1 2
trunk_tree $east_net $centre [lrange $all_lanes $half end] 1 2

# The top's tap and its two gates hang on a chain of buffers from the root
# buffer. Its length sets the top's registers about as late as the lanes'
# own, which sit behind the lane pins and the partition's tree, and each
# gate leaves it early by about the depth of the tree behind it.
for {set index 1} {$index < $lane_count} {incr index} {
  if {$tap_depth($index) != $tap_depth(0)} {
    error "trunk: lane $index taps after $tap_depth($index) buffers, lane 0 after $tap_depth(0)"
  }
}
set net $trunk_root_net
set chain_nets [list $net]
for {set step 1} {$step <= $trunk_top_stages} {incr step} {
  set name [expr {$step == $trunk_top_stages ? "clock_tap_top" : "clock_trunk_top_$step"}]
  set net [trunk_buffer_at $centre $trunk_y $net $name plain]
  lappend chain_nets $net
}
set gate_count 0
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  if {[dict exists $trunk_gate_stages [$inst getName]]} {
    $iterm connect [lindex $chain_nets [dict get $trunk_gate_stages [$inst getName]]]
    incr gate_count
  } else {
    $iterm connect $net
  }
}
if {$gate_count != [dict size $trunk_gate_stages]} {
  error "trunk: $gate_count of the [dict size $trunk_gate_stages] gates named in the settings are on the root"
}

# Repairs leave the trunk as it is placed; the top's tap driver stays free
# for the tree builder.
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] && [[$inst findITerm Y] getNet] ne [$block findNet clock_tap_top]} {
    set_dont_touch [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] || [string match clock_tap_lanes_* [$net getName]]} {
    set_dont_touch [$net getName]
  }
}
puts "trunk: $trunk_count buffers ($trunk_buffer), $tap_depth(0) from the root to each lane tap, $trunk_top_stages to the top's tap"
