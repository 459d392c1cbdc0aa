# Damages: pixel_input.sv
# Expected: ready_bound linear_mid: FAIL
s/bl_ready <= wb_room;/bl_ready <= 1'b1;/
