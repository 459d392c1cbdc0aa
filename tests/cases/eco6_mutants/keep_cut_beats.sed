# Damages: frame_admission.sv
# beats of a frame cut in this cycle kept
# Survives: a beat of a cut frame closes no word unless a clear asked by the AXI side cuts the frame on the second beat of a word, and these tests reset no AXI side
s/^\(  assign beat_keep = accept | (wb_beat & \)token_keep);/\1writing);/
