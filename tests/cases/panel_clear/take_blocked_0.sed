# Damages: pixel_input.sv
# take_blocked stuck at 0
s/^\(  assign take_blocked = \).*;/\11'b0;/
