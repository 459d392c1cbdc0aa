# Damages: frame_admission.sv
# full-queue term of release 2.3 for queue_short
# Release 2.3's frames_full_next without frame_pop, whose port release 2.4 removed.
s/^\(  assign queue_short = \)(entries_claimed > 4'd3);/\1(frame_count == 3'd4) | ((frame_count == 3'd3) \& accept);/
