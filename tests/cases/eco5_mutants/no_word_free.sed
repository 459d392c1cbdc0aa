# Damages: frame_admission.sv
# no_word without free_empty
s/^\(  assign no_word = \)free_empty & \(!restart_pending;\)/\1\2/
