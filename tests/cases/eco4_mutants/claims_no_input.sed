# Damages: frame_admission.sv
# claims without input_start
s/^\(  assign entries_claimed = .*\) + 4'(input_start)$/\1/
