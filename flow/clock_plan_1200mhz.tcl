# CLOCK PLAN
# Offsets are in ps before the mean arrival at the other clk_core flops, at
# the slow corner. An offset of 0 leaves the group on the main tree.
set clock_plan {
  banks {
    sinks "clock pins of the eight fakeram_256x128, behind their clock gates"
    offset 70
    reason "The bank read into the registered pair select and the bank writes had over 430 ps of setup slack at SS in the first routed layout, so setup does not bind in either direction. The offset serves hold at the bank inputs, which need 50 ps of hold and 10 ps of uncertainty at every corner. At 70 ps early (about 45 ps at FF) the enable, address and data registers in the pin channels need few delay buffers, and a larger offset would need the main tree delayed until the blender port group passes its 150 ps cap."
  }
  blender_ports {
    sinks "flops fed by bl_valid, bl_sof, bl_eol and bl_pixel, and the bl_ready flop"
    offset 140
    reason "bl_ready has 943 - 615 - 28 = 300 ps from the clk_core pin, 285 ps after the late derate, for the flop's insertion, clock to output and the port buffer. The bl_* inputs share the same pin budget into the input register. In the first routed layout, with the group at 121 ps of insertion, bl_ready had 82 ps of slack and the worst input 66 ps. The two balance near 130 ps of insertion, which is 140 ps before a mean of 270 ps."
  }
  occupancy_loop {
    sinks "free-word and margin registers of occupancy_counter, wb_room of frame_admission"
    offset 0
    reason "Not scheduled. The count update and the threshold compare into wb_room had 96 ps of setup slack at SS in the first routed layout, so the loop stays on the main tree."
  }
}
