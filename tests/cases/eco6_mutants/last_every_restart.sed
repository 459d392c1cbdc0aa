# Damages: frame_admission.sv
# every restart taken as the last
s/^\(  assign last_restart = \)(write_epoch == epoch);/\11'b1;/
