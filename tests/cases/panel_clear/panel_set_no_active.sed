# Damages: pixel_input.sv
# panel_set without the active set
s/^\(  assign panel_set = \)frame_settings.panel_enable | /\1/
