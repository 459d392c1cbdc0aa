source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(HANDOFF_CORNER)
set stem $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The kit has one set of extraction rules, so the corners differ by library alone.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_$corner.spef
read_spef ${stem}_$corner.spef

# TIMING VIEW
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner ${stem}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}
