# scan_clk runs from its south pin to the four clock muxes, which no tree
# covers in the functional mode.
repair_clock_nets

# Port budgets count from the built tree, so the constraints are read again
# with the tree in place before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# CLOCK GATE DRIVERS
# A clock gate that hangs on a tree net among that net's buffers can sit far
# beyond them, and its clock pin then gets the slowest edge of the tree: on
# release 2.1 the panel FIFO's read gate stood 40 um north of the clk_pix
# root's other loads and read 59.4 ps against 60. Where the variant gives
# CLOCK_GATE_SLEW_PS, each clock gate whose clock pin reads slower than that
# at placement estimates gets a driver of its own, of the net driver's kind,
# beside that driver, so that the long wire has one load and the shared net
# loses it.
if {[info exists ::env(CLOCK_GATE_SLEW_PS)] && $::env(CLOCK_GATE_SLEW_PS) ne ""} {
  set gate_block [ord::get_db_block]
  set gate_count 0
  foreach inst [$gate_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(CLOCK_GATE_SLEW_PS)} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts [format "clock gate driver: %s reads %.1f ps but its net has no buffer driver, left" [$inst getName] $slew]
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    set dbu [$gate_block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [[$driver_inst getMaster] getName] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_gate_driver -net_name clock_gate_driver
    estimate_parasitics -placement
    puts [format "clock gate driver: %s read %.1f ps from %s, now %.1f ps" [$inst getName] $slew \
      [$driver_inst getName] [get_property $pin slew_max]]
    incr gate_count
  }
  puts "clock gate driver: $gate_count clock gates given a driver of their own"
}

source $::env(FLOW_CONFIG_DIR)clock_schedule.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
