# Damages: pixel_input.sv
# take_blocked dropped from pending_take
s/^\(  assign pending_take = frame_start & pending_valid\) & !take_blocked;/\1;/
