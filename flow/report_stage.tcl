source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Placed stages are timed with ideal clocks and estimated wires, the routed
# design with its extracted parasitics and propagated clocks.
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_report.txt
set corner [lindex $::env(CORNERS) 0]

proc heading {report text} {
  set file [open $report a]
  puts $file "\n=== $text"
  close $file
}

# TIMING
report_units > $report
foreach clock [all_clocks] {
  set name [get_name $clock]
  heading $report "$name: worst setup paths at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end -path_group $name >> $report
  report_checks -path_delay max -corner $corner -path_group $name -fields {fanout cap slew} >> $report
}
heading $report "summary over both corners"
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# CLOCKS
heading $report "clock latency and skew at $corner"
foreach clock [all_clocks] {
  report_clock_latency -clock $clock -corner $corner >> $report
  report_clock_skew -clock $clock -corner $corner >> $report
}

# AREA
heading $report "area"
report_design_area >> $report

# CONGESTION
# A first global route of a placed stage; the log holds its usage table.
if {![file exists $::env(RESULTS_DIR)/$stage.spef]} {
  heading $report "global route"
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
}

puts "wrote $report"
