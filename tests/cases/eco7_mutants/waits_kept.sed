# Damages: frame_admission.sv
# wait mark kept after the pending restart ends
s/^\(  assign waits_next = \)pending_next & \((restart ? (!buffer_empty | restart_waits) : restart_waits);\)$/\1\2/
