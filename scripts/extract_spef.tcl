# ----------------------------------------------------------------------------
# extract_spef.tcl : parasitics of a routed DEF by OpenROAD's extractor
# ----------------------------------------------------------------------------

set platform $::env(EXTRACT_PLATFORM)

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances
# The extractor takes each cut's resistance from the technology, which has
# none. The platform's RC settings give them in kohm.
set source [open $platform/setRC.tcl]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
  }
}
close $source

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
