# Damages: pixel_input.sv
# Expected: ready_bound linear_mid: PASS (worst delay 4 cycles, worst 4 beats
# Expected: ready_bound tile_top: PASS (worst delay 4 cycles, worst 4 beats
/^  \/\/ READY$/i\
  logic wb_room_late;\
\
  always_ff @(posedge clk) begin\
    wb_room_late <= !rst_n | wb_room;\
  end\

s/bl_ready <= wb_room;/bl_ready <= wb_room_late;/
