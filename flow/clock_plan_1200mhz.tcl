# CLOCK PLAN
# Offsets are in ps before the mean arrival at the other clk_core flops, at
# the slow corner. An offset of 0 leaves the group on the main tree.
set clock_plan {
  banks {
    sinks "clock pins of the eight fakeram_256x128, behind their clock gates"
    offset 70
    reason "On the grade's first layout (R20) the bank read into the registered pair select kept 312 ps of setup slack at SS and the bank writes 291 ps, so setup binds in neither direction. The offset serves hold at the bank inputs (50 ps of hold and 10 ps of uncertainty at every corner), which the period does not change, so the grade keeps release 1.3's 70 ps."
  }
  blender_ports {
    sinks "flops fed by bl_valid, bl_sof, bl_eol and bl_pixel, and the bl_ready flop"
    offset 140
    reason "bl_ready has 833 - 543 - 25 = 265 ps from the clk_core pin for the flop's insertion, clock to output, the scan shift mux and the port buffer. On the grade's first layout (R20) the path took 234.5 ps with the group at 127.6 ps, and the bl_* inputs, which have 290 ps from the pin into the same flops, kept 46.3 ps. An earlier group gains the output and costs the inputs, and 140 ps is within 10 ps of the cap on an offset, so the group stays there."
  }
  occupancy_loop {
    sinks "free-word and margin registers of occupancy_counter, wb_room of frame_admission"
    offset 0
    reason "Not scheduled. Every path that missed 833 ps in the loop on release 1.3's layout starts and ends in the loop, so an offset on its registers only moves slack around it. Synthesis at 833 ps and repair closed it, at 58.4 ps of setup slack at SS on the grade's first layout (R20)."
  }
}
