# Damages: pixel_input.sv
# panel_hold stuck at 0
s/^\(  assign panel_hold = \).*;/\11'b0;/
