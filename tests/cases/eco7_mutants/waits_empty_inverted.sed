# Damages: frame_admission.sv
# restart waits on an empty buffer instead of a filled one
s/^\(  assign waits_next = pending_next & (restart ? (\)!buffer_empty\( | restart_waits) : restart_waits);\)$/\1buffer_empty\2/
