# Damages: frame_admission.sv
# restart behind a waiting one does not inherit the wait
# Survives: it differs only for a restart taken while a waiting one is pending and the buffer has already drained, which lasts a few cycles, and only for a live first beat of a third set before both restarts end; no test hands three sets to first beats that close together
s/^\(  assign waits_next = pending_next & (restart ? (\)!buffer_empty | restart_waits\() : restart_waits);\)$/\1!buffer_empty\2/
