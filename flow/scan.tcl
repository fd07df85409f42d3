# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap, chain stitching and scan enable tree
# ----------------------------------------------------------------------------

# Reset synchronizers keep their plain flops. The two patterns name the flops
# of the synchronizer modules, whose instances keep these register names.
set scan_reset_sync_pattern  {*rst*.stage[12]*}
set scan_sync_first_pattern  {*.stage1*}

set scan_gate_cell           AND2x2_ASAP7_75t_R

# A chain's last flop drives scan_out, so it must be on the core clock, and
# a level's settings name the crossings' sources that may not end a chain.
set scan_core_branches       {core_clk core_clk_free core_clk_gated}
if {[info exists scan_core_extra]} {
  lappend scan_core_branches {*}$scan_core_extra
}
if {![info exists scan_first_chain]} {
  set scan_first_chain       0
}
if {![info exists scan_tail_avoid]} {
  set scan_tail_avoid        [list $scan_sync_first_pattern]
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_is_flop {inst} {
  return [string match SDFHx*_ASAP7_75t_* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc scan_swap_flops {} {
  set db [ord::get_db]
  set swapped 0
  set kept 0
  foreach inst [[flow_block] getInsts] {
    set name [$inst getName]
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [string match $::scan_reset_sync_pattern $name]} {
      if {[[$inst getMaster] isSequential]} {
        incr kept
      }
      continue
    }
    # The scan twin has two more pins, so the flop is made anew under its
    # own name and takes over the nets of D, CLK and QN.
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [flow_block] [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept sequential cells kept"
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# A flop's branch is the port that its clock comes from, through buffers,
# inverters and clock gates.
proc scan_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return [$cell getName]
    }
    set net [$input getNet]
  }
  return unknown
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one branch in horizontal bands, south to north, each band walked
# in the other direction from the last.
proc scan_serpentine {flops} {
  set band [flow_dbu $::scan_band_height]
  set keyed {}
  foreach inst $flops {
    lassign [scan_location $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_net {name} {
  set block [flow_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

proc scan_new_cell {master_name name location} {
  set block [flow_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_port_net {port_name} {
  set term [[flow_block] findBTerm $port_name]
  if {$term eq "NULL"} {
    error "scan: port $port_name is missing"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [scan_net ${port_name}_net]
    $term connect $net
  }
  return [list $term $net]
}

# The chain output takes a net of its own behind a gate with scan_en, and
# the constant that drove the port goes once nothing else reads it.
proc scan_drive_output {port_name source_net location index} {
  lassign [scan_port_net $port_name] term old_net
  $term disconnect
  set old_loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr old_loads
    }
  }
  if {$old_loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old_net
  }
  set port_net [scan_net scan_out_chain_$index]
  $term connect $port_net
  set gate [scan_new_cell $::scan_gate_cell scan_out_gate_$index $location]
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect [lindex [scan_port_net scan_en] 1]
  set gate_net [scan_net scan_out_gate_${index}_y]
  [$gate findITerm Y] connect $gate_net

  # The port gets a buffer of its own, which buffer_ports leaves out behind
  # a cell that is not to be touched.
  set buffer [scan_new_cell BUFx4f_ASAP7_75t_R scan_out_buffer_$index $location]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  return [list $gate $buffer]
}

# The chain input reaches the first flop through a gate with scan_en.
proc scan_drive_input {port_name location index} {
  lassign [scan_port_net $port_name] term port_net
  set gate [scan_new_cell $::scan_gate_cell scan_in_gate_$index $location]
  [$gate findITerm A] connect $port_net
  [$gate findITerm B] connect [lindex [scan_port_net scan_en] 1]
  set net [scan_net scan_in_chain_$index]
  [$gate findITerm Y] connect $net
  return [list $gate $net]
}

# Domain of a flop in shift: the core clock pins form one balanced tree,
# each other branch (the ingest clock mux) one of its own.
proc scan_domain {branch} {
  if {[lsearch -exact $::scan_core_branches $branch] >= 0} {
    return core
  }
  return $branch
}

proc scan_fits_tail {inst branch} {
  if {[scan_domain $branch] ne "core"} {
    return 0
  }
  foreach pattern $::scan_tail_avoid {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

proc scan_stitch_chains {} {
  set block [flow_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      lappend flops $inst
    }
  }

  # Branch groups in a fixed order, the ingest clock's between the first
  # core branch and the others, so that one chain passes into that domain
  # and out again through lockup latches, and every chain starts and ends
  # in the core domain.
  set groups [dict create]
  set branch_of [dict create]
  foreach inst $flops {
    set branch [scan_branch $inst]
    dict lappend groups $branch $inst
    dict set branch_of $inst $branch
  }
  set core {}
  set other {}
  foreach branch [lsort [dict keys $groups]] {
    if {[scan_domain $branch] eq "core"} {
      lappend core $branch
    } else {
      lappend other $branch
    }
  }
  set order {}
  foreach branch [concat [lrange $core 0 0] $other [lrange $core 1 end]] {
    set order [concat $order [scan_serpentine [dict get $groups $branch]]]
    puts "scan: branch $branch, [llength [dict get $groups $branch]] flops"
  }

  # The chains differ in length by one flop at most.
  set total [llength $order]
  set base [expr {$total / $::scan_chains}]
  set extra [expr {$total % $::scan_chains}]
  set longest [expr {$base + ($extra > 0)}]
  # Chains over the limit are still stitched, and the floorplan check
  # reports them.
  if {$longest > $::scan_chain_limit} {
    puts "scan: WARNING $longest flops a chain, over the limit of $::scan_chain_limit"
  }

  set latches 0
  set start 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # The nearest flop from the end that may drive scan_out is moved there.
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set inst [lindex $members $index]
      if {[scan_fits_tail $inst [dict get $branch_of $inst]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain $chain has no flop that may drive scan_out"
    }
    if {$index != $last} {
      set tail [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $tail
    }

    set port [expr {$::scan_first_chain + $chain}]
    lassign [scan_drive_input scan_in\[$port\] [scan_location [lindex $members 0]] $chain] gate previous_net
    set_dont_touch [$gate getName]
    set previous ""
    foreach inst $members {
      if {$previous ne ""} {
        set from [scan_domain [dict get $branch_of $previous]]
        set to [scan_domain [dict get $branch_of $inst]]
      }
      # A low-transparent latch on the launching clock holds the bit for
      # half a cycle where the chain passes into the other clock tree,
      # whose skew no hold repair of functional timing sees.
      if {$previous ne "" && $from ne $to} {
        set latch [scan_new_cell DLLx1_ASAP7_75t_R scan_lockup_${chain}_$latches [scan_location $previous]]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set previous_net [scan_net scan_lockup_${chain}_${latches}_q]
        [$latch findITerm Q] connect $previous_net
        set_dont_touch [$latch getName]
        incr latches
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [scan_output_net $inst]
      set previous $inst
    }
    foreach cell [scan_drive_output scan_out\[$port\] $previous_net [scan_location $previous] $chain] {
      set_dont_touch [$cell getName]
    }
    puts "scan: chain $chain on port $port, [llength $members] flops, ends on [$previous getName]"
  }
  puts "scan: $total flops in $::scan_chains chains, $latches lockup latches"

  scan_enable_tree $flops
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Sinks are split at the median of their longer side until a group fits one
# buffer, which stands at the group's centre; the buffers are then grouped
# the same way up to the port.
proc scan_enable_tree {flops} {
  set sinks {}
  foreach inst $flops {
    lappend sinks [list [$inst findITerm SE] [scan_location $inst]]
  }
  set level 0
  while {[llength $sinks] > $::scan_enable_fanout} {
    set next {}
    set count 0
    foreach group [scan_split $sinks] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign [lindex $sink 1] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set name scan_enable_buffer_${level}_$count
      set buffer [scan_new_cell BUFx4f_ASAP7_75t_R $name $centre]
      set net [scan_net ${name}_out]
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        [lindex $sink 0] connect $net
      }
      lappend next [list [$buffer findITerm A] $centre]
      incr count
    }
    puts "scan: enable tree level $level, $count buffers"
    set sinks $next
    incr level
  }
  lassign [scan_port_net scan_en] term net
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
}

proc scan_split {sinks} {
  if {[llength $sinks] <= $::scan_enable_fanout} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lmap sink $sinks {list {*}[lindex $sink 1] $sink}]]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 2}]
  set upper [lmap entry [lrange $sorted $half end] {lindex $entry 2}]
  return [concat [scan_split $lower] [scan_split $upper]]
}
