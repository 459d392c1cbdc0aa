# Damages: frame_admission.sv
# wait mark never set
s/^\(      restart_waits <= \)waits_next;$/\11'b0;/
