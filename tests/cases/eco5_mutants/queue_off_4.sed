# Damages: frame_admission.sv
# queue full at four with the panel off
s/^\(  assign frames_full = panel_live ? (frame_count >= 3'd4) : \)(frame_count == 3'd5);/\1(frame_count >= 3'd4);/
