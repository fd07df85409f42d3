# ----------------------------------------------------------------------------
# layout_image.tcl : picture of a layout from its DEF
# ----------------------------------------------------------------------------

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach cell {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_2048x39 fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$cell.lef
}
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
  read_lef $::env(FLOW_BLOCK_LEF)
}
read_def [file normalize $::env(FLOW_DEF)]

# Cells, memories and pins, without the grid's straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -width 600 [file normalize $::env(FLOW_IMAGE)]
