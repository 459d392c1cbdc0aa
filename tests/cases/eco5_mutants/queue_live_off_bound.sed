# Damages: frame_admission.sv
# the panel-off bound for every frame
s/^\(  assign frames_full = \)panel_live\( ? (frame_count >= 3'd4) : (frame_count == 3'd5);\)/\11'b0\2/
