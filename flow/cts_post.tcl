# scan_clk runs from its south pin to the four clock muxes, which no tree
# covers in the functional mode.
repair_clock_nets

# Port budgets count from the built tree, so the constraints are read again
# with the tree in place before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

source $::env(FLOW_CONFIG_DIR)clock_schedule.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
