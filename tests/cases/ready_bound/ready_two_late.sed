# Damages: pixel_input.sv
# Expected: ready_bound linear_mid: FAIL (worst delay 5 cycles, worst 5 beats
# Expected: ready_bound rgb565_mid: FAIL (worst delay 5 cycles, worst 5 beats
# Expected: ready_bound tile_top: FAIL (worst delay 5 cycles, worst 5 beats
/^  \/\/ READY$/i\
  logic [1:0] wb_room_late;\
\
  always_ff @(posedge clk) begin\
    wb_room_late <= {wb_room_late[0], wb_room} | {2{!rst_n}};\
  end\

s/bl_ready <= wb_room;/bl_ready <= wb_room_late[1];/
