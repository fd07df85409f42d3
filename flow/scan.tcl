# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap, chain stitching and scan enable tree
# ----------------------------------------------------------------------------

# Reset synchronizers keep their plain flops. The two patterns name the flops
# of the synchronizer modules, whose instances keep these register names.
set scan_reset_sync_pattern  {*rst*.stage[12]*}
set scan_sync_first_pattern  {*.stage1*}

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

# The chain output takes a net of its own, and the constant that drove the
# port goes once nothing else reads it.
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
  set buffer [scan_new_cell BUFx4f_ASAP7_75t_R scan_out_buffer_$index $location]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
}

proc scan_stitch_chains {} {
  set block [flow_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      lappend flops $inst
    }
  }

  # Branch groups in a fixed order, so that each chain crosses at most once
  # or twice and every crossing gets a lockup latch.
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [scan_branch $inst] $inst
  }
  set order {}
  foreach branch [lsort [dict keys $groups]] {
    set order [concat $order [scan_serpentine [dict get $groups $branch]]]
    puts "scan: branch $branch, [llength [dict get $groups $branch]] flops"
  }

  set total [llength $order]
  set length [expr {($total + $::scan_chains - 1) / $::scan_chains}]
  # Chains over the limit are still stitched, and the floorplan check
  # reports them.
  if {$length > $::scan_chain_limit} {
    puts "scan: WARNING $length flops a chain, over the limit of $::scan_chain_limit"
  }

  set latches 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A chain never ends on a synchronizer's first stage.
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match $::scan_sync_first_pattern [[lindex $members $index] getName]]} {
        break
      }
    }
    if {$index != $last} {
      set tail [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $tail
    }

    lassign [scan_port_net scan_in\[$chain\]] term previous_net
    set previous ""
    foreach inst $members {
      if {$previous ne "" && [scan_branch $previous] ne [scan_branch $inst]} {
        set latch [scan_new_cell DLLx1_ASAP7_75t_R scan_lockup_${chain}_$latches [scan_location $inst]]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set previous_net [scan_net scan_lockup_${chain}_${latches}_q]
        [$latch findITerm Q] connect $previous_net
        incr latches
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [scan_output_net $inst]
      set previous $inst
    }
    scan_drive_output scan_out\[$chain\] $previous_net [scan_location $previous] $chain
    puts "scan: chain $chain, [llength $members] flops"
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
