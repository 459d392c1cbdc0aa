# Damages: pixel_input.sv
# input_start stuck at 0
s/^\(  assign input_start = \)frame_start;/\11'b0;/
