# CLOCK PLAN (release 2.2)
# Offsets are in ps before the mean arrival at the other clk_core flops. They
# are planned at the slow corner, where they are held to 20 ps. At the fast
# corner every tree delay shrinks by the ratio of the domain's mean insertion
# at FF to that at SS, 0.64 on release 2.1's first routed trial, so each group
# is expected at 0.64 of its offset there, within 13 ps (20 ps at that ratio).
# The new outline keeps release 2.1's distances from the clk_core pin to the
# blender strip and to the bank row (doc/area_plan.rst), so the offsets stand.
# flow_offset is what the tree step builds at placement estimates.
set clock_plan {
  banks {
    sinks "clock pins of the eight fakeram_256x128, behind their clock gates"
    offset 70
    fast_offset 45
    fast_tolerance 13
    reason "The bank read into the registered pair select and the bank writes keep over 280 ps of setup slack at SS, so setup binds in neither direction. The offset serves hold at the bank inputs (50 ps of hold and 10 ps of uncertainty at every corner), which the period does not change, so release 2.1 keeps release 1.3's 70 ps. Hold is judged at FF, where the group is 45 ps early."
  }
  blender_ports {
    sinks "flops fed by bl_valid, bl_sof, bl_eol and bl_pixel, and the bl_ready flop"
    offset 140
    flow_offset 152
    fast_offset 90
    fast_tolerance 13
    reason "bl_ready has 833 - 543 - 25 = 265 ps from the clk_core pin for the flop's insertion, clock to output, the scan shift mux and the port buffer, which binds at SS. An earlier group gains the output and costs the bl_* inputs, and 140 ps is within 10 ps of the cap on an offset, so the group stays there. At FF the inputs' hold is judged with the group 90 ps early."
  }
  occupancy_loop {
    sinks "free-word and margin registers of occupancy_counter, wb_room of frame_admission"
    offset 0
    reason "Not scheduled. Every path that missed 833 ps in the loop on release 1.3's layout starts and ends in the loop, so an offset on its registers only moves slack around it. Synthesis at 833 ps and repair closed it."
  }
}
