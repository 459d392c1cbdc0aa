# Damages: frame_admission.sv
# claims without the queued frames
s/^\(  assign entries_claimed = \){1'b0, frame_count} + /\14'd0 + /
