source $::env(CLOCK_PLAN_TCL)
set block [ord::get_db_block]

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Tree nets above a clock pin, nearest first, up to the clock mux output.
proc tree_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|CKBUF)} $master_name]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# Clock buffers that drive nothing once their sinks have moved.
proc remove_idle_buffers {nets} {
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads == 0 && $driver ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
}

# The tree builder balances every sink alike, so the offsets are set after
# it. A group gets a tree of its own from the clock mux output: its pins leave
# the main tree for one new buffer beside the mux, and the tree builder
# then builds the group's net alone. The group arrives early because its
# tree is shallow.
proc schedule_group {label sinks measured {tree_args {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set before [mean_arrival $measured]
  set root [lindex [tree_nets [lindex $sinks 0]] end]

  set old_nets {}
  set pins {}
  foreach iterm $sinks {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $root
    lappend pins [pin_of $iterm]
  }
  remove_idle_buffers [lsort -unique $old_nets]
  set mux [[driver_of $root] getInst]
  set location [list [expr {[lindex [$mux getLocation] 0] / double($dbu)}] [expr {[lindex [$mux getLocation] 1] / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_CORE_BUF_LIST) 0] -load_pins $pins \
    -location $location -buffer_name clock_$label -net_name clock_$label]
  set group_net [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y]

  set tool_args {}
  if {[info exists ::env(CTS_TOOL_ARGS)]} {
    set tool_args $::env(CTS_TOOL_ARGS)
  }
  clock_tree_synthesis -clk_nets [[$group_net getNet] getName] \
    -buf_list $::env(CTS_CORE_BUF_LIST) -sink_clustering_enable {*}$tool_args {*}$tree_args
  estimate_parasitics -placement
  puts [format "clock schedule: %s from %.1f to %.1f ps on a tree of its own" \
    $label $before [mean_arrival $measured]]
  return [$group_net getInst]
}

# Only these two groups are built here.
dict for {label entry} $clock_plan {
  if {[lsearch -exact {banks blender_ports} $label] < 0 && [dict get $entry offset] != 0} {
    error "clock schedule: group $label has an offset in the plan but no tree of its own"
  }
}

# DOMAIN MEAN
# Over the clk_core flops.
set flop_pins {}
foreach cell [all_registers -clock clk_core -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend flop_pins $clock_pin
    }
  }
}
if {[llength $flop_pins] == 0} {
  error "clock schedule: no clk_core flops"
}
set mean [mean_arrival $flop_pins]
puts [format "clock schedule: clk_core mean %.1f ps over %d flops" $mean [llength $flop_pins]]

# BANK CLOCK PINS
# The banks' clock gates move together, and the arrival counts at the banks' pins.
set gate_pins {}
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set bank_clock [$inst findITerm clk]
  set gate [[driver_of [$bank_clock getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "clock schedule: [$inst getName] has no clock gate of its own"
  }
  lappend gate_pins [$gate findITerm CLK]
  lappend bank_pins $bank_clock
}
set bank_buffer [schedule_group banks $gate_pins $bank_pins]

# BLENDER PORT FLOPS
# The flops fed by the bl_ inputs through three gates at most (port buffer,
# its repair copy and the reset gate), and the one that drives bl_ready
# through buffers, inverters and the scan shift mux.
proc flops_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![$master isBlock] && ![regexp {^(DFF|ICG|DHL|DLL)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_behind [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set port_flops {}
foreach bterm [$block getBTerms] {
  if {[string match bl_* [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend port_flops {*}[flops_behind [$bterm getNet] 3]
  }
}
set net [[$block findBTerm bl_ready] getNet]
for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend port_flops $inst
    break
  }
  if {[$inst getName] eq "bl_ready_shift_mux"} {
    set net [[$inst findITerm A1] getNet]
    continue
  }
  if {![regexp {^(BUF|HB|INV)} $master_name]} {
    break
  }
  set net [[$inst findITerm A] getNet]
}
set port_pins {}
foreach inst [lsort -unique $port_flops] {
  lappend port_pins [$inst findITerm CLK]
}
puts "clock schedule: [llength $port_pins] blender port flops"
if {[llength $port_pins] == 0} {
  error "clock schedule: no blender port flops"
}
# The port flops lie in a strip along the west edge, and two leaf clusters
# keep their tree to two levels, which is what lets them arrive 140 ps early.
set port_buffer [schedule_group blender_ports $port_pins $port_pins \
  {-sink_clustering_size 32 -sink_clustering_max_diameter 100}]

# GROUP RECORD
# One line a sink, for the clock plan report.
set record [open $::env(REPORTS_DIR)/clock_groups.txt w]
puts $record "# group pin"
foreach {label pins} [list banks $bank_pins blender_ports $port_pins] {
  foreach iterm $pins {
    puts $record "$label [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
close $record

# OFFSETS
# The group trees are shallow, so a group that comes out too early gets a
# buffer below its own root, and one that is not early enough holds the main
# tree back by a buffer at the clock mux output. Each step moves by about
# 20 ps, and 10 ps of error is left for routing.
set main_pins {}
foreach pin $flop_pins {
  if {[lsearch -exact $port_pins $pin] < 0} {
    lappend main_pins $pin
  }
}
set root [lindex [tree_nets [lindex $main_pins 0]] end]
set mux [[driver_of $root] getInst]
set dbu [$block getDbUnitsPerMicron]
proc location_of {inst dbu} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set groups [list banks $bank_pins $bank_buffer blender_ports $port_pins $port_buffer]
# A plan entry may give flow_offset, the offset to build here at placement
# estimates, where routing is known to move the group by a measured amount
# before sign-off; the plan's offset stays the figure that the group is
# judged by.
proc flow_aim {clock_plan label} {
  set entry [dict get $clock_plan $label]
  if {[dict exists $entry flow_offset]} {
    return [dict get $entry flow_offset]
  }
  return [dict get $entry offset]
}
set tolerance 10.0
# The main tree may wait until its placement estimate reaches 300 ps, which
# reads about 25 ps more than it routes. Scan shift adds about 40 ps to the
# clk_core tree now that its scan_clk branch is short, so both modes stay
# near 320 ps of the 350 ps limit.
set main_limit 300.0
set delay_cell [lindex $::env(CTS_CORE_BUF_LIST) 0]
for {set step 0} {$step < 8} {incr step} {
  set mean [mean_arrival $main_pins]
  set short {}
  set ahead {}
  foreach {label pins buffer} $groups {
    set error [expr {$mean - [mean_arrival $pins] - [flow_aim $clock_plan $label]}]
    if {$error < -$tolerance} {
      lappend short $label
    } elseif {$error > $tolerance} {
      lappend ahead [list $label $buffer]
    }
  }

  if {[llength $short] > 0 && [llength $ahead] == 0} {
    if {$mean + 20.0 > $main_limit} {
      puts [format "clock schedule: %s short of plan, main tree at %.1f ps cannot wait longer" [join $short] $mean]
      break
    }
    set loads {}
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ne $bank_buffer && $inst ne $port_buffer} {
        lappend loads [pin_of $iterm]
      }
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $loads -location [location_of $mux $dbu] \
      -buffer_name clock_main_delay -net_name clock_main_delay
  } elseif {[llength $ahead] > 0} {
    lassign [lindex $ahead 0] label buffer
    set group_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$group_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_of $iterm]
      }
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $loads -location [location_of $buffer $dbu] \
      -buffer_name clock_${label}_delay -net_name clock_${label}_delay
  } else {
    break
  }
  estimate_parasitics -placement
}

# PLAN AGAINST ACHIEVED
set mean [mean_arrival $main_pins]
puts [format "clock schedule: clk_core mean %.1f ps over %d flops after %d steps" $mean [llength $main_pins] $step]
foreach {label pins buffer} $groups {
  set plan [dict get $clock_plan $label offset]
  set achieved [expr {$mean - [mean_arrival $pins]}]
  if {[flow_aim $clock_plan $label] != $plan} {
    puts [format "clock schedule: %-14s planned %5.1f ps early, built for %5.1f, achieved %5.1f" $label $plan \
      [flow_aim $clock_plan $label] $achieved]
  } else {
    puts [format "clock schedule: %-14s planned %5.1f ps early, achieved %5.1f" $label $plan $achieved]
  }
}
