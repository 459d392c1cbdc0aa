# Damages: frame_admission.sv
# first beat never kept
s/^\(  assign beat_keep = \)accept | \((wb_beat & token_keep);\)/\1\2/
