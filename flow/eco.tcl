source $::env(SCRIPTS_DIR)/util.tcl
# LIBRARIES
# Where the variant asks for it, every scene reads the sequential libraries
# as sign-off does, without the clock gates' condition on ENA and SE
# (read_libraries.tcl); the copies live in the results folder for the
# session.
set library_scratch {}
if {[info exists ::env(ECO_LIBRARY_COPY)] && $::env(ECO_LIBRARY_COPY)} {
  source $::env(FLOW_CONFIG_DIR)read_libraries.tcl
  set library_scratch $::env(RESULTS_DIR)/libraries_[pid]
  foreach corner $::env(CORNERS) {
    set key [string toupper $corner]_LIB_FILES
    set ::env($key) [copy_libraries $::env($key) $library_scratch]
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# Both modes read the same extraction, the func corners by corner and the
# shift scenes by name.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_spef -name routed $spef
}

# MODES
# Both modes are timed together, so that hold repair also sees the scan shift
# paths, which the flow does not time.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(ECO_SDC)
extract_routed $::env(RESULTS_DIR)/7_eco_start.spef
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef routed
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef routed
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
set_mode func

proc report_modes {label} {
  puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps over both modes" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_modes start

# Only the cells that this stage adds or moves are placed and routed again.
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# Timing repair can merge a port buffer into the gate behind it. Each signal
# port that meets logic directly gets a buffer again.
set buffer_cell BUFx4f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_name $clock]
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|HB)} $master_name]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
      -buffer_name port_${name} -net_name port_${name}
  } else {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name port_${name} -net_name port_${name}
  }
  incr added
}
puts "eco: $added port buffers added"

# Repair would merge them again, so every port buffer is held until routing.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]

# SCAN CLOCK BRANCHES
set_mode shift
source $::env(FLOW_CONFIG_DIR)scan_clock_balance.tcl
set_mode func

if {[info exists ::env(ECO_CLOCK_SLEW_PS)] && $::env(ECO_CLOCK_SLEW_PS) ne ""} {
  source $::env(FLOW_CONFIG_DIR)clock_slew.tcl
}

# REPAIR
# Hold is repaired to 12 ps unless the variant asks for more. Sign-off times
# each corner alone, and its port budgets then count from the register
# nearest that corner's mean, where this session ranks one register over both
# corners. On the scan_in ports in scan shift at FF that read 8 ps worse than
# here.
set hold_margin 12
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
  source $::env(ECO_PRE_REPAIR_TCL)
}
repair_design
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
if {[info exists ::env(ECO_HOLD_TRIM_PORTS)] && $::env(ECO_HOLD_TRIM_PORTS) ne ""} {
  source $::env(FLOW_CONFIG_DIR)hold_trim.tcl
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt
if {[file size $::env(REPORTS_DIR)/7_eco_drc.rpt] > 0} {
  error "eco: detailed routing left violations, see 7_eco_drc.rpt"
}
unset_dont_touch [get_cells $port_buffers]
extract_routed $::env(RESULTS_DIR)/7_eco_end.spef
report_modes repaired

# FILL AND CHECKS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
if {$library_scratch ne ""} {
  file delete -force $library_scratch
}
