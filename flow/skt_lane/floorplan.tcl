# ----------------------------------------------------------------------------
# floorplan.tcl : lane outline, memories, pins and rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/scan.tcl

set site_width    0.054
set row_height    0.270
set pin_track_pitch   0.036
set pin_track_offset  0.010
set block         [flow_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops are counted as their scan twins, which replace them below.
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The lane's shape follows from the die: eight lanes, their channels, the
# spine and the side margins across, the lane and both strips up, at about 3:1.
lassign [flow_settings_of skt_top {die_aspect lane_count lane_channel spine_width side_margin south_strip north_strip}] \
  die_aspect lane_count lane_channel spine_width side_margin south_strip north_strip
set fixed_width  [expr {$lane_count * 2 * $core_margin + ($lane_count - 2) * $lane_channel + $spine_width + 2 * $side_margin}]
set fixed_height [expr {2 * $core_margin + $south_strip + $north_strip}]
set b [expr {$fixed_width - $die_aspect * $fixed_height}]
set core_width  [expr {(-$b + sqrt($b * $b + 4.0 * $lane_count * $die_aspect * $core_area)) / (2.0 * $lane_count)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# The outline was frozen with the RTL. The core it gives is used whatever
# the cell area now asks for, as long as that area still fits it.
if {[info exists frozen_die]} {
  lassign $frozen_die frozen_width frozen_height
  set frozen_core_width  [expr {$frozen_width - 2 * $core_margin}]
  set frozen_core_height [expr {$frozen_height - 2 * $core_margin}]
  if {$frozen_core_width * $frozen_core_height < ($cell_area + $macro_area) / $max_utilization} {
    error "floorplan: the frozen outline leaves under [expr {round(100 * $max_utilization)}]% room for the cells"
  }
  puts [format "floorplan: frozen outline %.2f x %.2f um in place of %.2f x %.2f um" \
    $frozen_width $frozen_height [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
  set core_width  $frozen_core_width
  set core_height $frozen_core_height
}

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: cells %.1f um2, memories %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# Two columns against the side edges, pins (left edge, M4) turned to the
# logic between them, packed from the north edge down in data-flow order.
set west_column [concat \
  [lrange [flow_macros_matching u_accum*] 0 1] \
  [lrange [flow_macros_matching u_fft*] 0 0] \
  [flow_macros_matching u_overlap*]]
set east_column [concat \
  [lrange [flow_macros_matching u_accum*] 2 3] \
  [lrange [flow_macros_matching u_fft*] 1 1] \
  [flow_macros_matching u_window*]]

set core_left   $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
foreach {column orient} [list $west_column MY $east_column R0] {
  set y $core_top
  foreach inst $column {
    set width  [flow_microns [[$inst getMaster] getWidth]]
    set height [flow_microns [[$inst getMaster] getHeight]]
    set y [flow_snap [expr {$y - $height}] $row_height]
    # The pins are 24 nm squares on M4 at the pin edge, reached along M4,
    # whose wires end on the M3 tracks. The west column's pin edge lies
    # 1 nm inside such a track. An east memory is put so that one lies
    # 1 nm outside its pin edge too, because with the track inside the pin
    # the wire ends ran into the memory's own M4 supply and left hundreds
    # of spacing faults.
    if {$orient eq "MY"} {
      set x $core_left
    } else {
      set x [expr {[flow_snap [expr {$core_right - $width - $pin_track_offset}] $pin_track_pitch] + $pin_track_offset}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr {$y - $macro_gap}]
  }
}

# The M5 strap pairs must clear every pin edge, and the widths of the
# memories do not always allow an offset that clears both columns. The east
# column is moved west by the number of M3 pitches, up to one strap pitch,
# that leaves the widest margin.
proc east_column_shift {column steps} {
  foreach inst $column {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] - $steps * [flow_dbu $::pin_track_pitch]}] [lindex $location 1]
    $inst setPlacementStatus FIRM
  }
}

set best_step 0
set best_margin [lindex [flow_strap_offset $strap_pitch $strap_extent $pin_clearance] 1]
set steps [expr {int($strap_pitch / $pin_track_pitch)}]
for {set step 1} {$step < $steps} {incr step} {
  east_column_shift $east_column 1
  set margin [lindex [flow_strap_offset $strap_pitch $strap_extent $pin_clearance] 1]
  if {$margin > $best_margin + 1e-6} {
    set best_margin $margin
    set best_step $step
  }
}
east_column_shift $east_column [expr {$best_step - ($steps - 1)}]
set east_shift [expr {$best_step * $pin_track_pitch}]
set strap_margin $best_margin
puts [format "floorplan: east memories moved %.3f um west, strap margin %.2f um" $east_shift $strap_margin]

# Hold buffers gather at the memory pins, so the strip in front of each pin
# edge is kept half empty.
foreach inst [flow_macros] {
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

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set centre [expr {$die_width / 2.0}]
set index -1
foreach pin {core_clk_free core_clk_gated gate_en} {
  place_pin -pin_name $pin -layer $pin_layer_vertical \
    -location [list [expr {$centre + $index * $clock_pin_spacing}] $die_height] -force_to_die_boundary
  incr index
}

set south_pins {lane_clk lane_rst_n lane_valid}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend south_pins "lane_data\[$bit\]"
}
set north_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[lsearch -exact $south_pins $name] < 0 && [lsearch -exact {core_clk_free core_clk_gated gate_en} $name] < 0} {
    lappend north_pins $name
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names [lrange $south_pins 3 end] -group -order
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude top:[expr {$centre - $clock_pin_keepout}]-[expr {$centre + $clock_pin_keepout}] \
  -exclude left:* -exclude right:*

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

flow_hook floorplan

# ----------------------------------------------------------------------------
# Scan flops and power grid
# ----------------------------------------------------------------------------

scan_swap_flops
source $flow_dir/skt_lane/pdn.tcl

flow_save floorplan 1
