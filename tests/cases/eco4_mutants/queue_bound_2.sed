# Damages: frame_admission.sv
# queue bound one entry low
s/^\(  assign queue_short = (entries_claimed > \)4'd3);/\14'd2);/
