# Damages: pixel_input.sv
# take_blocked inverted in pending_take
s/^\(  assign pending_take = frame_start & pending_valid & \)!take_blocked;/\1take_blocked;/
