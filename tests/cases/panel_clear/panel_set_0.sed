# Damages: pixel_input.sv
# panel_set stuck at 0
s/^\(  assign panel_set = \).*;/\11'b0;/
