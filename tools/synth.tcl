set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the time unit, so the macros' views in ns come last.
read_liberty -cache $out/liberty_cache $::env(SYNTH_CELL_LIBS)
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform bars the weakest sizes, scan flops and clock gates.
# Clock gates that the RTL places stay all the same.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# WIRES
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Paths between registers get 5% more than the SDC's own derate, as a margin for what layout adds.
set_layout_estimate -figures {derate 0.05}

# UNIT NAMES
# Kept modules give every cell its unit's instance path, and optimisation still crosses their borders.
set unit_names [expr {[info exists ::env(SYNTH_UNIT_NAMES)] && $::env(SYNTH_UNIT_NAMES)}]
if {$unit_names} {
  set_keep_hierarchy -all -across
}

# DESIGN
set include_options {}
foreach folder $::env(SYNTH_INCLUDES) {
  lappend include_options -include $folder
}
read_rtl -top $top -ignore_assertions {*}$include_options {*}$::env(SYNTH_FILES)

# Registers keep their names and stored values, so that the RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A clock gate with a constant enable would otherwise be removed.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
file delete -force $out/stages
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 20 > $out/estimate.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_count 20 -to $clock > $out/paths_$name.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

if {$unit_names} {
  write_netlist -flat -paths $out/$top.v
} else {
  write_netlist $out/$top.v
}
