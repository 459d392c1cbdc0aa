# Damages: pixel_input.sv
# panel_set without the pending set
s/^\(  assign panel_set = frame_settings.panel_enable\) | (pending_valid & pending_settings.panel_enable);/\1;/
