# UNCERTAINTY
# Setup takes 3% of each period, rounded up to 0.1 ps so that rounding never leaves it short.
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set_clock_uncertainty -setup [expr {ceil($period * 0.3) / 10.0}] $clock
  set_clock_uncertainty -hold 10 $clock
}

# CLOCK TREE
# The flow reads this file again once the tree is built, and the clocks that it creates anew must stay propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterised at the typical corner only, so their delays get 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl

# The latest arrival or requirement as given, the earliest at 0.
proc set_port_delays {ports timing latest} {
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$timing -max $latest $inputs
    set_input_delay {*}$timing -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$timing -max $latest $outputs
    set_output_delay {*}$timing -min 0 $outputs
  }
}
