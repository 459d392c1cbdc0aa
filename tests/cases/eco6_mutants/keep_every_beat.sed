# Damages: frame_admission.sv
# every writeback beat kept
s/^\(  assign beat_keep = \)accept | (wb_beat & token_keep);/\1wb_beat;/
