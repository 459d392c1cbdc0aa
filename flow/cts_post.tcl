# scan_clk runs from its south pin to the four clock muxes, which no tree
# covers in the functional mode.
repair_clock_nets

# Port budgets count from the built tree, so the constraints are read again
# with the tree in place before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# FAR CLOCK PINS
# The tree builder can leave one load of a net far beyond the others: on
# release 2.1 the panel FIFO's read gate stood 40 um north of the clk_pix
# root's other loads and read 59.4 ps against 60, and on the first layout of
# release 2.2 a leaf buffer of the word queue's gated tree stood 86 um from
# its root and read 61.1 ps. Where the variant gives CLOCK_GATE_SLEW_PS,
# each clock gate, and each buffer of a tree behind a gate, whose clock pin
# reads slower than that at placement estimates and lies more than
# CLOCK_FAR_PIN_UM from its net's driver, gets a repeater of the driver's
# kind halfway along, which drives it alone. The root trees stay as the
# tree builder balanced them.
proc behind_gate {net} {
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      return 1
    }
    if {![string match BUF* $master_name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

if {[info exists ::env(CLOCK_GATE_SLEW_PS)] && $::env(CLOCK_GATE_SLEW_PS) ne ""} {
  set far_block [ord::get_db_block]
  set far_dbu [$far_block getDbUnitsPerMicron]
  set far_pins {}
  foreach inst [$far_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {![string match ICG* $master_name] && ![behind_gate $net]} {
      continue
    }
    set driver NULL
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads < 2 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$inst getLocation] load_x load_y
    set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($far_dbu)}]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > $::env(CLOCK_GATE_SLEW_PS) && $distance > $::env(CLOCK_FAR_PIN_UM)} {
      lappend far_pins [list $pin [$driver getInst] $slew $distance \
        [expr {($driver_x + $load_x) / 2.0 / $far_dbu}] [expr {($driver_y + $load_y) / 2.0 / $far_dbu}]]
    }
  }
  foreach far $far_pins {
    lassign $far pin driver_inst slew distance x y
    insert_buffer -buffer_cell [[$driver_inst getMaster] getName] -load_pins $pin -location [list $x $y] \
      -buffer_name clock_far_pin -net_name clock_far_pin
    estimate_parasitics -placement
    puts [format "far clock pin: %s read %.1f ps, %.0f um from %s, now %.1f ps" [get_full_name $pin] $slew \
      $distance [$driver_inst getName] [get_property $pin slew_max]]
  }
  puts "far clock pin: [llength $far_pins] clock pins given a repeater"
}

source $::env(FLOW_CONFIG_DIR)clock_schedule.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
