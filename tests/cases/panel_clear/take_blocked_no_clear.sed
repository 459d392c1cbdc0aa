# Damages: pixel_input.sv
# take_blocked without the clear
s/^\(  assign take_blocked = \)[a-z_]* & \(pending_settings.panel_enable;\)/\1\2/
