# Damages: frame_admission.sv
# claims without the first beat in this stage
s/^\(  assign entries_claimed = {1'b0, frame_count}\) + 4'(beat_valid & beat_sof)/\1/
