# One leaf buffer of the clk_fab tree is a delay cell, as if the tree builder
# had left a slow leaf.
# Expected: clock plan: FAIL clk_fab skew outside the scheduled groups
set flop [lindex [all_registers -clock clk_fab -edge_triggered -cells] 0]
set clock_net [get_nets -of_objects [get_pins -of_objects $flop -filter "name == CLK"]]
set leaf [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
[sta::sta_to_db_inst $leaf] swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
