# SCAN CHAINS
source $::env(FLOW_CONFIG_DIR)scan_stitch.tcl

# SHIFT DELAY OF BL_READY
# Repair after the clock tree once hung the functional inverter of bl_ready
# behind the first buffer of this chain, which added its delay to the port's
# path. The chain's buffers and nets are therefore kept out of repair.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match bl_ready_shift_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# BLENDER READY AT ITS PIN
# Global placement drew the bl_ready flop 85 um east, to the input handshake
# that it also feeds, and the port buffer with it, while the stitch put the
# shift mux at the pin. The wire out and back missed the output budget by
# 60 ps. The flop, the inverter behind it and the port buffer are moved to
# the pin, since the flop's own input has about 490 ps to spare.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "spare stage: net [$net getName] has no driver"
}
set block [ord::get_db_block]
set ready_mux [$block findInst bl_ready_shift_mux]
set ready_inverter [driver_of [[$ready_mux findITerm A1] getNet]]
set ready_flop [driver_of [[$ready_inverter findITerm A] getNet]]
set ready_buffer [driver_of [[$block findBTerm bl_ready] getNet]]
foreach inst [list $ready_flop $ready_inverter $ready_buffer] {
  place_at_port $block $inst bl_ready
  puts "spare stage: [$inst getName] moved to the bl_ready pin"
}

# SPARE CELL GROUPS
# Placed after the chains are stitched, so that no spare flop joins one.
source $::env(FLOW_CONFIG_DIR)spare_place.tcl
