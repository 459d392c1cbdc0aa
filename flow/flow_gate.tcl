source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::gate_faults {}
set ::gate_sdc_files $::env(GATE_SDC)

proc gate_fault {message} {
  lappend ::gate_faults $message
  puts "flow gate: FAIL $message"
}

# A test case may damage the design or add constraints here.
if {[env_var_exists_and_non_empty GATE_DAMAGE]} {
  source $::env(GATE_DAMAGE)
}

# CONSTRAINTS
# Every object query in the SDC must find something, unless it says -quiet.
set ::gate_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $::gate_queries {
  rename ::$query ::gate_unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::gate_unchecked_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      gate_fault "QUERY $args matches nothing ([info script])"
    }
    return $found
  }]
}
foreach sdc $::gate_sdc_files {
  read_sdc $sdc
}
if {![check_setup -unconstrained_endpoints -verbose]} {
  gate_fault "unconstrained endpoints (listed above)"
}

# The other mode's constraints are only matched against the design.
if {[env_var_exists_and_non_empty GATE_MODE_SDC]} {
  read_sdc $::env(GATE_MODE_SDC)
}
foreach query $::gate_queries {
  rename ::$query {}
  rename ::gate_unchecked_$query ::$query
}

# MACROS
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid < 1} {
  set grid 1
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    gate_fault "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    gate_fault "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    gate_fault "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0
      || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    gate_fault "macro $name is off the placement grid"
  }
}
# Macro obstructions count as wide metal, which needs 0.072 um of spacing.
set spacing [expr {round(0.072 * $dbu)}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] + $spacing && [$b xMin] < [$a xMax] + $spacing
        && [$a yMin] < [$b yMax] + $spacing && [$b yMin] < [$a yMax] + $spacing} {
      gate_fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap or stand closer than 0.072 um"
    }
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        gate_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  gate_fault "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    gate_fault "supply net $net: $message"
  }
}

# VERDICT
if {[llength $::gate_faults] > 0} {
  puts "flow gate: [llength $::gate_faults] faults"
  exit 1
}
if {[env_var_exists_and_non_empty GATE_DEF]} {
  write_def $::env(GATE_DEF)
}
if {[env_var_exists_and_non_empty GATE_NETLIST]} {
  write_verilog $::env(GATE_NETLIST)
}
puts "flow gate: PASS"
