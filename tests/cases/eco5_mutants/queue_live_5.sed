# Damages: frame_admission.sv
# queue full at five with the panel live
s/^\(  assign frames_full = panel_live ? (frame_count >= 3'd\)4)/\15)/
