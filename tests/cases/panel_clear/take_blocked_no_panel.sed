# Damages: pixel_input.sv
# take_blocked without the pending set's panel enable
s/^\(  assign take_blocked = [a-z_]*\) & pending_settings.panel_enable;/\1;/
