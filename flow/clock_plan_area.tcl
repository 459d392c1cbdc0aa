# CLOCK PLAN (release 2.2)
# Offsets are in ps before the mean arrival at the other clk_core flops. They
# are planned at the slow corner, where they are held to 20 ps. At the fast
# corner every tree delay shrinks, and the groups' offsets came to 0.68 of
# their SS values on release 2.1's routed layout (run R24), so each group is
# expected at that share of its offset there, within 13 ps.
# flow_offset is what the tree step builds at placement estimates.
set clock_plan {
  banks {
    sinks "clock pins of the eight fakeram_256x128, behind their clock gates"
    offset 70
    fast_offset 47
    fast_tolerance 13
    reason "The bank read into the registered pair select and the bank writes keep over 280 ps of setup slack at SS, so setup binds in neither direction. The offset serves hold at the bank inputs (50 ps of hold and 10 ps of uncertainty at every corner), which the period does not change, so release 2.1 keeps release 1.3's 70 ps. Hold is judged at FF, where the group is 0.68 of its SS offset early (run R24), 47 ps."
  }
  blender_ports {
    sinks "flops fed by bl_valid, bl_sof, bl_eol and bl_pixel, and the bl_ready flop"
    offset 125
    flow_offset 137
    fast_offset 85
    fast_tolerance 13
    reason "bl_ready has 833 - 543 - 25 = 265 ps from the clk_core pin for the flop's insertion, clock to output, the scan shift mux and the port buffer, which binds at SS, and the inputs' hold counts from the same pin. Both want the group's insertion as short as its own tree makes it, about 127 ps at SS, and with the main tree at its own mean of about 250 ps that is 125 ps early. A larger offset only holds the main tree back and adds hold repair on the paths from the group into the main tree, so the group is planned where its tree lands. The tree step builds it 137 ps early at placement estimates, since routing takes about 12 ps off the offset (run R24: 136.0 built, 123.2 signed off). At FF the group is 0.68 of its SS offset early (R24), 85 ps."
  }
  occupancy_loop {
    sinks "free-word and margin registers of occupancy_counter, wb_room of frame_admission"
    offset 0
    reason "Not scheduled. Every path that missed 833 ps in the loop on release 1.3's layout starts and ends in the loop, so an offset on its registers only moves slack around it. Synthesis at 833 ps and repair closed it."
  }
}
