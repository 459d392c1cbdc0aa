# Damages: pixel_input.sv
# panel_hold stuck at 1
s/^\(  assign panel_hold = \).*;/\11'b1;/
