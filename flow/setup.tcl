# ----------------------------------------------------------------------------
# setup.tcl : libraries, corners, design and constraints of a level
# ----------------------------------------------------------------------------

set flow_dir      [file dirname [file normalize [info script]]]
set flow_level    $::env(FLOW_LEVEL)
set flow_build    $::env(FLOW_BUILD)
set platform      $::env(FLOW_PLATFORM)
set flow_threads  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

source $flow_dir/lib.tcl
source $flow_dir/$flow_level/settings.tcl
# Setup repair aims this far past zero slack; a level's settings may raise
# it where sign-off has read its paths slower than the layout does.
if {![info exists setup_margin]} {
  set setup_margin 0
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

set_thread_count $flow_threads
file mkdir $flow_build/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set vt_tags       {R L SL}
set vt_names      {RVT LVT SLVT}
set lib_dir       $platform/lib/NLDM
set memory_cells  {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64
                   fakeram7_2048x39 fakeram_256x128 fakeram_256x64}

if {![info exists flow_corners]} {
  set flow_corners {slow fast}
}
define_corners {*}$flow_corners
set flow_liberty [dict create]
foreach corner $flow_corners {
  set code [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $vt_names {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }

  # The memories have a typical view only, used at both corners.
  foreach cell $memory_cells {
    lappend files $lib_dir/$cell.lib
  }
  if {$flow_level eq "skt_top"} {
    set lane_view skt_lane_$corner.lib
    if {[info exists flow_lane_mode] && $flow_lane_mode eq "shift"} {
      set lane_view skt_lane_shift_$corner.lib
    }
    lappend files $::env(FLOW_LANE)/$lane_view
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
  dict set flow_liberty $corner $files
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists flow_input]} {
  read_db $flow_build/$flow_input.odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach cell $memory_cells {
    read_lef $platform/lef/$cell.lef
  }
  if {$flow_level eq "skt_top"} {
    read_lef $::env(FLOW_LANE)/skt_lane.lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $flow_level

  # The test selects of the reset synchronizers keep their cells, so that
  # no repair merges the raw reset into the functional reset nets.
  foreach inst [[flow_block] getInsts] {
    if {[regexp {(u_bypass|u_divider_bypass|u_mode_inv)$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {![info exists flow_sdc]} {
  set flow_sdc $::env(FLOW_SDC)
}

# Port delays count from the mean arrival of the built tree.
if {[info exists flow_clocks_propagated]} {
  set ::clock_tree_built 1
}
# A stage that adds the shift mode later reads these constraints into a
# mode named func. The timer empties its first mode when a second one is
# made, so the functional constraints cannot stay in that first mode.
if {[info exists flow_shift_mode]} {
  set_mode func
}
if {[info exists flow_sdc_as_written]} {
  read_sdc $flow_sdc
} else {
  flow_read_sdc $flow_sdc
}
if {[info exists flow_clocks_propagated]} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics and layers
# ----------------------------------------------------------------------------

source $platform/setRC.tcl

# Clock wires are estimated on the layers that they are routed on (M5 by
# default) rather than on the platform's average.
if {[info exists clock_wire_layers]} {
  set_wire_rc -clock -layers $clock_wire_layers
} else {
  set_wire_rc -clock -layer M5
}

if {[info exists flow_input]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  flow_trunk_routing
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

flow_hook setup
