# Damages: frame_admission.sv
# doomed first beats never refused
s/^\(                | \)(!panel_live & doomed);/\11'b0;/
