# Damages: pixel_input.sv
# take_blocked stuck at 1
s/^\(  assign take_blocked = \).*;/\11'b1;/
