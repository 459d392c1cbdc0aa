# Damages: frame_admission.sv
# every restart waits
s/^\(  assign waits_next = pending_next & (restart ? \)(!buffer_empty | restart_waits)\( : restart_waits);\)$/\11'b1\2/
