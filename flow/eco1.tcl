source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START PLACEMENT
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# PARASITICS AND MODES
# Both modes are timed together, the func corners by corner and the shift
# scenes from the same extraction by name.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_spef -name routed $spef
}

set ::clock_tree_built 1
set_mode func
read_sdc $::env(ECO1_SDC)
extract_routed $::env(RESULTS_DIR)/7_eco1_start.spef
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef routed
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef routed
read_sdc -mode shift $::env(ECO1_SHIFT_SDC)
set_mode func

proc worst_slack {mode delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes [get_scenes -modes $mode] -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_modes {label} {
  foreach mode {func shift} {
    puts [format "eco1: %s, %s mode, worst setup %.1f ps, worst hold %.1f ps" $label $mode \
      [worst_slack $mode max] [worst_slack $mode min]]
  }
}
report_modes start

# EDITS
# Routes are updated only for the nets that the edits and the new cells touch.
remove_fillers
global_route -start_incremental
source $::env(ECO1_EDITS)

# PLACEMENT
# A new cell starts at the mean of the placed cells that drive its inputs or
# take its outputs, so cells that only meet other new cells wait a round.
proc neighbour_center {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        set box [$cell getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_near_neighbours {names} {
  set waiting $names
  while {[llength $waiting] > 0} {
    set later {}
    foreach name $waiting {
      set inst [$::block findInst $name]
      set center [neighbour_center $inst]
      if {$center eq ""} {
        lappend later $name
        continue
      }
      $inst setLocation {*}$center
      $inst setPlacementStatus PLACED
    }
    if {[llength $later] == [llength $waiting]} {
      error "eco1: [llength $later] new cells meet no placed cell, such as [lindex $later 0]"
    }
    set waiting $later
  }
}
place_near_neighbours $eco1_added

# NEW FLOP CLOCKS
# Leaf nets are those of the clock buffers below the domain's clock_mux that
# drive register clock pins. Clock gates are not crossed, so a new flop never
# lands on a gated branch.
proc clock_leaves {root_name} {
  set root [$::block findInst $root_name]
  if {$root eq "NULL"} {
    error "eco1: no clock root $root_name"
  }
  set queue {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
  set leaves {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CKBUF)} [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]} {
        set sinks 1
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  if {[llength $leaves] == 0} {
    error "eco1: no leaf nets below $root_name"
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set leaves_of [dict create]
foreach entry $eco1_new_flops {
  lassign $entry name root
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [clock_leaves $root]
  }
  lassign [[$block findInst $name] getLocation] x y
  set nearest NULL
  foreach net [dict get $leaves_of $root] {
    lassign [[driver_of $net] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  eco1_connect $name CLK $nearest
  puts [format "eco1: %s clocked from %s, %.1f um away" $name [$nearest getName] [expr {$best / double($dbu)}]]
}

# Only the given new cells may move: every other placed cell is locked while
# the placer legalizes them.
proc legalize {names} {
  set movable [dict create]
  foreach name $names {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
global_connect
legalize $eco1_added

# ROUTING
# Every touched net that still has wires loses them, so that the router takes
# it whole from its new guides.
set rerouted [dict create]
proc route_touched {} {
  foreach name [dict keys $::eco1_touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
  }
  set ::eco1_touched [dict create]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco1_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  if {[file size $::env(REPORTS_DIR)/7_eco1_drc.rpt] > 0} {
    error "eco1: detailed routing left violations, see 7_eco1_drc.rpt"
  }
}
route_touched
extract_routed $::env(RESULTS_DIR)/7_eco1_routed.spef

# LOAD ISOLATION
# A copied cone that hangs on a start net adds its loads to that net's own
# paths. Where the net's driver has less than 60 ps of setup slack left, one
# buffer beside the driver takes the new loads, so that the start net sees a
# single small input.
set isolate_margin 60
set isolate_cell BUFx2_ASAP7_75t_L
set new_cells [dict create]
foreach name $eco1_added {
  dict set new_cells $name 1
}
set shared_nets [dict create]
foreach name $eco1_added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![dict exists $new_cells [$driver getName]]} {
      dict set shared_nets [$net getName] $net
    }
  }
}
set isolated {}
global_route -start_incremental
dict for {name net} $shared_nets {
  set driver [driver_of $net]
  set driver_pin ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver_pin [get_pins "[$cell getName]/[[$iterm getMTerm] getName]"]
    } elseif {[dict exists $new_cells [$cell getName]]} {
      lappend new_loads [get_pins "[$cell getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set slack [get_property $driver_pin slack_max]
  if {$slack eq "" || $slack >= $isolate_margin || [llength $new_loads] == 0} {
    continue
  }
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $isolate_cell -load_pins $new_loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco1_isolate -net_name eco1_isolate]
  set inst [sta::sta_to_db_inst $buffer]
  lappend isolated [$inst getName]
  foreach iterm [$inst getITerms] {
    eco1_touch [$iterm getNet]
  }
  puts [format "eco1: %s (%.1f ps of setup slack) gives its %d new loads to %s" $name $slack \
    [llength $new_loads] [$inst getName]]
}
if {[llength $isolated] > 0} {
  global_connect
  legalize $isolated
  route_touched
  extract_routed $::env(RESULTS_DIR)/7_eco1_routed.spef
} else {
  global_route -end_incremental
}

# NEW PATHS
# Paths that end at a new or changed D pin, and paths that start at a new
# flop. Hold is repaired to 12 ps, as in the release 1.0 stage, by delay
# buffers on the new side of each path: before the D pin, or before the
# first load of the new flop's output.
set hold_margin 12
set hold_cell BUFx2_ASAP7_75t_L
set endpoint_pins [get_pins $eco1_endpoints]
set endpoint_names {}
foreach pin $endpoint_pins {
  lappend endpoint_names [get_full_name $pin]
}
set new_flop_clocks {}
foreach entry $eco1_new_flops {
  lappend new_flop_clocks "[lindex $entry 0]/CLK"
}
set new_flop_clocks [get_pins $new_flop_clocks]

proc new_paths {delay slack_max} {
  set ends [find_timing_paths -to $::endpoint_pins -path_delay $delay \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_max]
  set starts [find_timing_paths -from $::new_flop_clocks -path_delay $delay \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_max]
  return [concat $ends $starts]
}

proc worst_new {delay} {
  set worst 1e9
  foreach path [new_paths $delay 1e9] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc hold_pin {path} {
  set end [get_property $path endpoint]
  if {[lsearch -exact $::endpoint_names [get_full_name $end]] >= 0} {
    return $end
  }
  return [get_property [lindex [get_property $path points] 1] pin]
}

set hold_buffers {}
for {set round 1} {1} {incr round} {
  set short [dict create]
  foreach path [new_paths min $hold_margin] {
    set pin [hold_pin $path]
    dict set short [get_full_name $pin] $pin
  }
  puts "eco1: hold round $round, [dict size $short] new paths under $hold_margin ps"
  if {[dict size $short] == 0 || $round > 3} {
    break
  }
  global_route -start_incremental
  set added {}
  dict for {name pin} $short {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco1_hold -net_name eco1_hold]
    set inst [sta::sta_to_db_inst $buffer]
    lappend added [$inst getName]
    foreach iterm [$inst getITerms] {
      eco1_touch [$iterm getNet]
    }
  }
  lappend hold_buffers {*}$added
  global_connect
  legalize $added
  route_touched
  extract_routed $::env(RESULTS_DIR)/7_eco1_routed.spef
}
set new_setup [worst_new max]
set new_hold [worst_new min]
puts [format "eco1: new paths, worst setup %.1f ps, worst hold %.1f ps" $new_setup $new_hold]
report_modes end

# FILL AND CHECKS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set moved {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
}
puts "eco1: [expr {[llength $eco1_added] + [llength $isolated] + [llength $hold_buffers]}] cells added\
  ([llength $eco1_added] from the netlist, [llength $isolated] load buffers, [llength $hold_buffers] hold buffers),\
  [llength $eco1_removed] removed, [llength $moved] moved, [dict size $rerouted] nets rerouted"
if {[llength $moved] > 0} {
  error "eco1: [llength $moved] start cells moved, such as [lindex $moved 0]"
}
if {$new_setup < 0 || $new_hold < 0} {
  error "eco1: the new paths miss their timing"
}
foreach mode {func shift} {
  if {[worst_slack $mode max] < 0 || [worst_slack $mode min] < 0} {
    error "eco1: the $mode mode misses its timing"
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO1_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
