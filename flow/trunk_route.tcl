# ----------------------------------------------------------------------------
# trunk_route.tcl : clock trunk routed ahead of the signal nets
# ----------------------------------------------------------------------------

set flow_input shift
set flow_clocks_propagated 1
source [file join [file dirname [info script]] setup.tcl]

set block [flow_block]

# ----------------------------------------------------------------------------
# Trunk nets by query
# ----------------------------------------------------------------------------

# The trunk is every net from the root mux to the lanes' clock pins and to
# the top's own tap: the root net, the trunk's buffers and the nets of the
# gates' outputs. The chain to the top's tap feeds the divider's gate too.
# The tap's own output belongs to the tree below it, whose cells repair may
# still size.
proc trunk_route_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "trunk_route: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  return $net
}

set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^(clock_trunk_|clock_tap_lanes_)} [$net getName]]} {
    lappend trunk_nets $net
  }
}
set root_buffer [[[$block findNet clock_trunk_root] getFirstOutput] getInst]
lappend trunk_nets [trunk_route_driver [$root_buffer findITerm A]]
for {set index 0} {$index < $lane_count} {incr index} {
  foreach pin {core_clk_gated core_clk_free} {
    lappend trunk_nets [trunk_route_driver [[$block findInst u_lane$index] findITerm $pin]]
  }
}
set trunk_names [lsort [lmap net $trunk_nets {$net getName}]]
puts "trunk_route: [llength $trunk_names] nets"

# ----------------------------------------------------------------------------
# Layers and spacing
# ----------------------------------------------------------------------------

# Horizontal runs on M6 and drops on M5, so that both halves see the same
# layers. M7 is left to the chip's buses and the supply straps. Wires keep
# the default width, since M6 allows only 32 nm or 160 nm and up, and wide
# wires narrowed at the cells' pins break the rule that M6 shapes be
# rectangles. Double spacing takes off much of their coupling.
create_ndr -name clock_trunk_spaced -spacing {M5 0.048 M6 0.064}
foreach name $trunk_names {
  assign_ndr -ndr clock_trunk_spaced -net $name
}
set_net_routing -layers $trunk_layers [get_nets $trunk_names]

# ----------------------------------------------------------------------------
# Routing of the trunk alone
# ----------------------------------------------------------------------------

# Every other net is marked special for these two steps, which the routers
# leave alone, and is then given back.
set held {}
foreach net [$block getNets] {
  if {[lsearch -exact $trunk_names [$net getName]] >= 0 || [$net isSpecial]} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  $net setSpecial
  lappend held $net
}

global_route -congestion_report_file $flow_build/reports/trunk_congestion.rpt
detailed_route -output_drc $flow_build/reports/trunk_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer

foreach net $held {
  $net clearSpecial
}

set unrouted {}
foreach name $trunk_names {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "trunk_route: not routed: $unrouted"
}
if {[file size $flow_build/reports/trunk_drc.rpt] > 0} {
  error "trunk_route: the router left violations, see $flow_build/reports/trunk_drc.rpt"
}

# Once wired, nets under dont_touch keep their wires through repair and the
# routing of the other nets. Their cells keep their size too, so that no pin
# moves under a held wire.
foreach name $trunk_names {
  set_dont_touch $name
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      set_dont_touch [$inst getName]
    }
  }
}

flow_report trunk_route
flow_save trunk_route 1
