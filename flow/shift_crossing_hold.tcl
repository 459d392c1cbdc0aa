# SHIFT HOLD AT CROSSINGS
# In scan shift every flop runs on scan_clk, so each functional crossing
# becomes a path from one clock's tree into another's. Sign-off reads those
# paths up to 8 ps worse than this session, so the clock pins of the
# crossings' capture registers get 10 ps more hold uncertainty here, in the
# shift mode alone, before hold is repaired.
set capture_pins {}
foreach cell [get_cells {*_sync.stage1* u_settings_cdc.pending_settings* *.cfg_events* u_axi_write_master.head_q*}] {
  if {[string match SDFH* [get_property $cell ref_name]]} {
    lappend capture_pins [get_pins [get_full_name $cell]/CLK]
  }
}
if {[llength $capture_pins] == 0} {
  error "shift crossing hold: no capture registers found"
}
set_mode shift
set_clock_uncertainty -hold 20 $capture_pins
set_mode func
puts "eco: [llength $capture_pins] crossing capture registers get 20 ps of hold uncertainty in scan shift"
