# CLOCK PLAN
# Offsets are in ps before the mean arrival at the other clk_core flops, at
# the slow corner. An offset of 0 leaves the group on the main tree.
set clock_plan {
  banks {
    sinks "clock pins of the eight fakeram_256x128, behind their clock gates"
    offset 70
    reason "Timed at 833 ps on the release 1.3 layout, the bank read into the registered pair select kept 284 ps of setup slack at SS and the bank writes 354 ps, so setup binds in neither direction at the grade either. The offset serves hold at the bank inputs (50 ps of hold and 10 ps of uncertainty at every corner), which the period does not change, so the grade keeps release 1.3's 70 ps."
  }
  blender_ports {
    sinks "flops fed by bl_valid, bl_sof, bl_eol and bl_pixel, and the bl_ready flop"
    offset 140
    reason "bl_ready has 833 - 543 - 25 = 265 ps from the clk_core pin for the flop's insertion, clock to output, the scan shift mux and the port buffer. On the release 1.3 layout that path took 263.4 ps at 833 ps, with the group at 131.6 ps and a 25.3 ps hold buffer behind the shift mux. The bl_* inputs have 290 ps from the pin into the same flops and kept 50.6 ps. 140 ps is within 10 ps of the cap on an offset, so the group stays there and the output gains from a shared segment kept free of repair."
  }
  occupancy_loop {
    sinks "free-word and margin registers of occupancy_counter, wb_room of frame_admission"
    offset 0
    reason "Not scheduled. On the release 1.3 layout at 833 ps the loop missed by 26.3 ps from addend to wb_room, but every failing path starts and ends in the loop, so an offset on its registers only moves slack around it. The loop closes by synthesis at 833 ps and by repair."
  }
}
