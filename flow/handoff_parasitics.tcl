read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so the extractor would take
# every via as a short. They get the values of the platform's RC settings,
# which are in kohm there.
set settings [open $::env(SET_RC_TCL)]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "handoff parasitics: no via resistance in $::env(SET_RC_TCL)"
}

# EXTRACTION
# The kit has one set of extraction rules, so the corners differ by library alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
