# ----------------------------------------------------------------------------
# cts.tcl : clock tree, timing and hold repair
# ----------------------------------------------------------------------------

set flow_input place
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

if {![info exists clock_max_skew]} {
  set clock_max_skew 40
}
if {![info exists hold_margin]} {
  set hold_margin 10
}

# SLVT buffers, with clock wires on M5, keep the insertion well inside the
# partition's budget; RVT ones took it over 340 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder gives the memories a tree of their own, which clocks them
# well ahead of the registers and costs hold buffers at every memory pin.
# Their clock pins are taken off before the tree. After it, each memory
# gets a leaf buffer of its own, a copy of the nearest register leaf's
# buffer on the same parent net, because a memory's clock pins on a
# register leaf would slow that leaf by their load.
set memory_clocks {}
foreach inst [flow_macros] {
  if {[lsearch -exact $memory_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match *clk [[$iterm getMTerm] getName]]} {
      lappend memory_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

proc cts_descends_from {net root_name} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc cts_pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# The buffer of a forwarded clock is taken off its gate's output before the
# tree, and the port buffer that placement put behind it goes, since it
# would make the forwarded edge late.
if {[info exists clock_forward_port]} {
  set forward_port_net [[[flow_block] findBTerm $clock_forward_port] getNet]
  set net $forward_port_net
  while {[string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set forward_buffer [[$net getFirstOutput] getInst]
    set net [[$forward_buffer findITerm A] getNet]
    if {[$net getFirstOutput] eq "NULL"} {
      break
    }
  }
  set forward_root [$net getName]
  set forward_input [$forward_buffer findITerm A]
  $forward_input disconnect
  set forward_output [$forward_buffer findITerm Y]
  set old_net [$forward_output getNet]
  while {$old_net ne $forward_port_net} {
    set port_buffer ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        set port_buffer [$iterm getInst]
      }
    }
    set next_net [[$port_buffer findITerm Y] getNet]
    puts "cts: port buffer [$port_buffer getName] taken off $clock_forward_port"
    odb::dbInst_destroy $port_buffer
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
  $forward_output connect $forward_port_net
  $forward_buffer swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$forward_buffer getMaster] getName] _SL]]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# At the top the trunk is placed by the floorplan. Trees are built only on
# the nets below its taps, and behind the gates that drive registers.
set tree_options [list -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew $clock_max_skew]
if {[info exists clock_tree_roots]} {
  # A clock mux's output gets a tree of its own, so that the registers
  # behind it are not built into the tree of the mux's other input.
  set tree_nets {}
  foreach root $clock_tree_roots {
    if {[regexp {^(.*)/([^/]+)$} $root -> inst_name pin]} {
      lappend tree_nets [[[[[flow_block] findInst $inst_name] findITerm $pin] getNet] getName]
    } else {
      lappend tree_nets $root
    }
  }
  lappend tree_options -clk_nets $tree_nets
} elseif {$flow_level eq "skt_top"} {
  set tree_nets [list clock_tap_top]
  foreach net [[flow_block] getNets] {
    if {![string match clock_tap_top [$net getName]] && ![string match clock_trunk_top_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {[string match ICG* [[$gate getMaster] getName]]} {
        lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
      }
    }
  }
  lappend tree_options -clk_nets $tree_nets
}
clock_tree_synthesis {*}$tree_options

# ----------------------------------------------------------------------------
# Memories onto the register tree
# ----------------------------------------------------------------------------

set flops {}
foreach inst [[flow_block] getInsts] {
  if {[scan_is_flop $inst]} {
    lappend flops $inst
  }
}
set memory_leaves [dict create]
foreach entry $memory_clocks {
  lassign $entry iterm root_name
  dict lappend memory_leaves [list [[$iterm getInst] getName] $root_name] $iterm
}
set count 0
dict for {key iterms} $memory_leaves {
  lassign $key memory root_name
  lassign [cts_pin_location [lindex $iterms 0]] x y
  set best ""
  set best_distance 0
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    lassign [scan_location $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {($best eq "" || $distance < $best_distance) && [cts_descends_from $leaf $root_name]} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under $root_name for $memory"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  # The buffer starts clear of the memory, in front of its pin edge.
  set box [[[lindex $iterms 0] getInst] getBBox]
  set offset [flow_dbu [expr {$macro_halo + 1.0}]]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $offset}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  set buffer [odb::dbInst_create [flow_block] [$leaf_buffer getMaster] clock_memory_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [flow_block] clock_memory_${count}_leaf]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "cts: %s on its own leaf beside %s, %.1f um away" $memory [$leaf_buffer getName] \
    [flow_microns $best_distance]]
  incr count
}
global_connect

flow_hook cts

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival of the tree, so the constraints
# are read again now that it stands.
set ::clock_tree_built 1
flow_read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Forwarded clock on a leaf
# ----------------------------------------------------------------------------

# The port flops are the flops of the forwarded clock's tree that take an
# input of its interface or drive an output. The forwarded buffer gets a
# leaf of its own, a copy of the leaf buffer of the port flops nearest to
# it, on the same parent net, so that its edge leaves with theirs.
if {[info exists clock_forward_port]} {
  set port_flops {}
  foreach cell [concat \
      [get_fanout -from [get_ports -filter "direction == input" $clock_forward_ports] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports -filter "direction == output" $clock_forward_ports] -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![scan_is_flop $inst] || [lsearch -exact $port_flops $inst] >= 0} {
      continue
    }
    # Only flops on a leaf buffer qualify, since that buffer is copied.
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[cts_descends_from $leaf $forward_root]} {
      lappend port_flops $inst
    }
  }
  if {[llength $port_flops] == 0} {
    error "cts: no port flops on the tree of $forward_root"
  }
  lassign [cts_pin_location $forward_input] x y
  set best ""
  foreach flop $port_flops {
    lassign [scan_location $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf_buffer [[[$best findITerm CLK] getNet] getFirstOutput]
  set leaf_buffer [$leaf_buffer getInst]
  set forward_leaf [odb::dbInst_create [flow_block] [$leaf_buffer getMaster] clock_forward_leaf]
  $forward_leaf setLocation $x [expr {$y - [flow_dbu 0.27]}]
  $forward_leaf setPlacementStatus PLACED
  set net [odb::dbNet_create [flow_block] clock_forward_leaf_net]
  $net setSigType CLOCK
  [$forward_leaf findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$forward_leaf findITerm Y] connect $net
  $forward_input connect $net
  set_dont_touch [$forward_leaf getName]
  set_dont_touch [$forward_buffer getName]
  global_connect
}

# ----------------------------------------------------------------------------
# Pins of one clock balanced
# ----------------------------------------------------------------------------

# Trees built from separate nets are not balanced against each other. The
# earlier pin gets buffers at its root until its mean arrival at the slow
# corner is within a few ps of the latest pin's.
if {[info exists clock_balanced_pins]} {
  for {set round 0} {$round < 4} {incr round} {
    set means [dict create]
    dict for {key times} [flow_port_latencies] {
      lassign $key name port corner
      if {$corner eq "slow" && [lsearch -exact $clock_balanced_pins $port] >= 0} {
        dict set means $port [flow_mean $times]
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set early {}
    dict for {port mean} $means {
      puts [format "cts: %s mean arrival %.1f ps" $port $mean]
      if {$latest - $mean > $clock_balance_step} {
        lappend early $port
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach port $early {
      insert_buffer -net $port -buffer_cell $clock_balance_buffer -buffer_name clock_balance_$port
    }
  }
  flow_read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
}
flow_clock_report cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

flow_clock_report cts
flow_report cts
flow_save cts
