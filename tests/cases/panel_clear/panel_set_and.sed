# Damages: pixel_input.sv
# panel_set with AND for OR
s/^\(  assign panel_set = frame_settings.panel_enable\) | /\1 \& /
