# ----------------------------------------------------------------------------
# floorplan.tcl : top outline, lanes, spine memories, pins and trunk
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/scan.tcl

set site_width    0.054
set row_height    0.270
set block         [flow_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set lane_master  [[ord::get_db] findMaster skt_lane]
set lane_width   [flow_microns [$lane_master getWidth]]
set lane_height  [flow_microns [$lane_master getHeight]]

# Top cells with flops counted as their scan twins, memories with halos
set cell_area    0.0
set memory_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [flow_microns [$master getWidth]]
  set height [flow_microns [$master getHeight]]
  if {[$master getName] eq "skt_lane"} {
    continue
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } else {
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set width [flow_microns [[[ord::get_db] findMaster $twin] getWidth]]
    }
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# The width follows from the lanes, channels and spine. The north strip is
# the planned one with room for the buses along it, or wider where the top's
# cells would not fit the strips and the spine at the placement density.
# The lanes block M1 to M6, so every wire along the die runs in the strips;
# the planned 20 um overflowed global routing by half at the spine's east
# edge.
set die_width [flow_snap [expr {2 * $side_margin + $lane_count * $lane_width \
  + ($lane_count - 2) * $lane_channel + $spine_width}] $site_width]
set spine_room [expr {$spine_width * $lane_height - $memory_area}]
set needed_strips [expr {($cell_area / $place_density - $spine_room) / $die_width}]
set north_height [expr {max($north_strip + $north_bus_room, $needed_strips - $south_strip)}]
set die_height [expr {ceil(($south_strip + $lane_height + $north_height) / $row_height) * $row_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set top_room [expr {$spine_room + $die_width * ($die_height - $lane_height)}]
puts [format "floorplan: die %.2f x %.2f um, aspect %.2f, lane %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $lane_width $lane_height]
puts [format "floorplan: top cells %.0f um2 in %.0f um2 of strips and spine (%.2f)" \
  $cell_area $top_room [expr {$cell_area / $top_room}]]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# M7 supply straps: in every period of the reserved bands, a strap of each
# net at both edges and in the middle of the free band (see the power grid).
# The list holds net and centre within the period.
set strap_width   0.544
set strap_gap     0.5
proc top_strap_centres {} {
  set band_start  [expr {$::reserved_period * $::reserved_share + $::strap_edge_clearance + $::strap_width / 2.0}]
  set band_end    [expr {$::reserved_period - $::strap_edge_clearance - $::strap_width / 2.0}]
  set band_middle [expr {$::reserved_period * (1.0 + $::reserved_share) / 2.0}]
  set strap_step  [expr {$::strap_width + $::strap_gap}]
  return [list \
    VDD $band_start                                     VSS [expr {$band_start + $strap_step}] \
    VDD [expr {$band_middle - $strap_step / 2.0}]       VSS [expr {$band_middle + $strap_step / 2.0}] \
    VSS [expr {$band_end - $strap_step}]                VDD $band_end]
}

# Whether a channel's cell room, between the halos of the lanes on either
# side, lies under a whole M7 strap of each net. The channel's cells reach
# the M7 straps only through the top grid's M6 stubs, which end at the
# halos; a channel under a reserved band has no strap, and its current then
# runs along M5 to the strips (3% of drop on VSS in run 6's sign-off).
proc top_channel_fed {x0 x1} {
  set room0 [expr {$x0 + $::macro_halo}]
  set room1 [expr {$x1 - $::macro_halo}]
  set fed {}
  set first [expr {int(floor($room0 / $::reserved_period)) - 1}]
  set last  [expr {int(ceil($room1 / $::reserved_period))}]
  for {set period $first} {$period <= $last} {incr period} {
    foreach {net centre} [top_strap_centres] {
      set centre [expr {$period * $::reserved_period + $centre}]
      if {$centre - $::strap_width / 2.0 >= $room0 && $centre + $::strap_width / 2.0 <= $room1} {
        dict set fed $net 1
      }
    }
  }
  return [expr {[dict exists $fed VDD] && [dict exists $fed VSS]}]
}

# One row above the south strip, lane 0 at the west, all in the same
# orientation. The spine takes the place of the channel between lanes 3 and 4.
# Each group of four lanes is shifted by the fewest sites that put every
# channel between its lanes under a strap of each net; the east group's
# shift comes out of the spine and the west group's out of the west margin.
set lane_y  [expr {ceil($south_strip / $row_height) * $row_height}]
proc top_place_lanes {indices shift} {
  foreach index $indices {
    set x [expr {$::side_margin + $index * ($::lane_width + $::lane_channel) + $shift}]
    if {$index >= 4} {
      set x [expr {$x - $::lane_channel + $::spine_width}]
    }
    # A placed macro is locked; a trial shift moves it again.
    [[flow_block] findInst u_lane$index] setPlacementStatus PLACED
    place_macro -macro_name u_lane$index -location [list [flow_snap $x $::site_width] $::lane_y] -orientation R0
  }
  set fed 1
  foreach index [lrange $indices 0 end-1] {
    set west [[[flow_block] findInst u_lane$index] getBBox]
    set east [[[flow_block] findInst u_lane[expr {$index + 1}]] getBBox]
    if {![top_channel_fed [flow_microns [$west xMax]] [flow_microns [$east xMin]]]} {
      set fed 0
    }
  }
  return $fed
}
set lane_shift_limit [expr {$lane_channel / 2.0}]
foreach {group direction} {{0 1 2 3} 1 {4 5 6 7} -1} {
  set chosen ""
  for {set step 0} {$step * $site_width <= $lane_shift_limit && $chosen eq ""} {incr step} {
    foreach sign [list $direction [expr {-$direction}]] {
      set shift [expr {$sign * $step * $site_width}]
      if {$chosen eq "" && [top_place_lanes $group $shift]} {
        set chosen $shift
      }
    }
  }
  if {$chosen eq ""} {
    puts "floorplan: WARNING no shift up to $lane_shift_limit um puts every channel of lanes $group under straps of both nets"
    set chosen 0.0
  }
  top_place_lanes $group $chosen
  puts [format "floorplan: lanes %s shifted by %.3f um" $group $chosen]
}
for {set index 0} {$index < $lane_count} {incr index} {
  set lane [$block findInst u_lane$index]
  $lane setPlacementStatus FIRM
  set lane_x($index) [flow_microns [[$lane getBBox] xMin]]
}
set lane_top [expr {$lane_y + $lane_height}]
set spine_x  [flow_microns [[[$block findInst u_lane3] getBBox] xMax]]
set spine_x1 [flow_microns [[[$block findInst u_lane4] getBBox] xMin]]

# ----------------------------------------------------------------------------
# Spine memories
# ----------------------------------------------------------------------------

# The floor memory stands on the spine's west side turned east, the limit
# memory and the two record beats on its east side turned west, all hung
# from the north strip so that the decision logic sits between them under
# the north pins.
set west_column [flow_macros_matching u_decision.u_floor_ram*]
set east_column [concat [flow_macros_matching u_decision.u_limit_ram*] \
  [flow_macros_matching u_record_queue.u_beat*]]
foreach {column orient} [list $west_column MY $east_column R0] {
  set y $lane_top
  foreach inst $column {
    set width  [flow_microns [[$inst getMaster] getWidth]]
    set height [flow_microns [[$inst getMaster] getHeight]]
    set y [flow_snap [expr {$y - $height}] $row_height]
    if {$orient eq "MY"} {
      set x [expr {$spine_x + $lane_channel}]
    } else {
      set x [expr {$spine_x1 - $lane_channel - $width}]
    }
    place_macro -macro_name [$inst getName] -location [list [flow_snap $x $site_width] $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr {$y - 2 * $macro_halo}]
  }
}

# Hold buffers gather at the memory pins, so the strip in front of each pin
# edge is kept half empty.
foreach inst [concat $west_column $east_column] {
  set box [$inst getBBox]
  set x0 [flow_microns [$box xMin]]
  set x1 [flow_microns [$box xMax]]
  set y0 [flow_microns [$box yMin]]
  set y1 [flow_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set room [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $pin_room_depth}] $y1]
  } else {
    set room [list [expr {$x0 - $macro_halo - $pin_room_depth}] $y0 [expr {$x0 - $macro_halo}] $y1]
  }
  create_blockage -region $room -max_density $pin_room_density
}

# Halos of lanes and memories
foreach inst [flow_macros] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_margin, [flow_microns [$box xMin]] - $macro_halo)}] \
    [expr {max($core_margin, [flow_microns [$box yMin]] - $macro_halo)}] \
    [expr {min($die_width - $core_margin, [flow_microns [$box xMax]] + $macro_halo)}] \
    [expr {min($die_height - $core_margin, [flow_microns [$box yMax]] + $macro_halo)}]]
}

# ----------------------------------------------------------------------------
# Reserved M7 bands
# ----------------------------------------------------------------------------

# A third of the M7 tracks is kept for the chip's buses crossing the block,
# in even vertical bands at the start of every period.
set reserved_width [expr {$reserved_period * $reserved_share}]
set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $reserved_period}]} {
  set x1 [expr {min($x + $reserved_width, $die_width)}]
  odb::dbObstruction_create $block $layer [flow_dbu $x] 0 [flow_dbu $x1] [flow_dbu $die_height]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each ingest port stands under the lane pin that it feeds.
set ingest_pins {}
for {set index 0} {$index < $lane_count} {incr index} {
  set lane [$block findInst u_lane$index]
  foreach term [$block getBTerms] {
    if {![regexp "^(lane_clk|lane_rst_n|lane_data|lane_valid)$index\\M" [$term getName]]} {
      continue
    }
    set lane_pin ""
    foreach iterm [[$term getNet] getITerms] {
      if {[$iterm getInst] eq $lane} {
        set lane_pin $iterm
      }
    }
    if {$lane_pin eq ""} {
      error "floorplan: [$term getName] reaches no pin of u_lane$index"
    }
    set box [$lane_pin getBBox]
    set x [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [$term getName] -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    lappend ingest_pins [$term getName]
  }
}
puts "floorplan: [llength $ingest_pins] ingest pins under their lanes"

# core_clk at the north centre with the AXI4-Lite port on its west and the
# AXI4-Stream on its east, over the record queue. core_rst_n stands beside
# the clock, because its bound of one core cycle to the farthest lane leaves
# no room for a pin near one end.
set centre [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $centre $die_height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [expr {$centre - 1.0}] $die_height] -force_to_die_boundary

set axi_lite_pins   {}
set axi_stream_pins {}
set north_pins      {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name in {core_clk core_rst_n} || $name in $ingest_pins} {
    continue
  } elseif {[string match s_axil_* $name] || $name in {irq axi_clk_out axi_rst_n}} {
    lappend axi_lite_pins $name
  } elseif {[string match m_axis_* $name]} {
    lappend axi_stream_pins $name
  } else {
    lappend north_pins $name
  }
}
set half_span [expr {$north_pin_span / 2.0}]
set clock_gap 2.0
set_io_pin_constraint -pin_names $axi_lite_pins \
  -region top:[expr {$centre - $half_span}]-[expr {$centre - $clock_gap}]
set_io_pin_constraint -pin_names $axi_stream_pins \
  -region top:[expr {$centre + $clock_gap}]-[expr {$centre + $half_span}]
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:* -exclude right:* -exclude bottom:*

# ----------------------------------------------------------------------------
# Rows, taps and trunk
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/skt_top/trunk.tcl
flow_hook floorplan

# ----------------------------------------------------------------------------
# Scan flops and power grid
# ----------------------------------------------------------------------------

# The clock root keeps plain flops, so that its divider and the divider's
# reset synchronizer stay out of the chains. The other synchronizers at the
# top reset asynchronously and have no scan twin.
set scan_reset_sync_pattern {u_clock_root.*}
scan_swap_flops
source $flow_dir/skt_top/pdn.tcl

flow_save floorplan 1
