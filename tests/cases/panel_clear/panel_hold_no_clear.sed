# Damages: pixel_input.sv
# panel_hold without the clear
s/^\(  assign panel_hold = \)[a-z_]* & \(panel_set;\)/\1\2/
