# Damages: frame_admission.sv
# room flag without queue_short
s/^\(                   | (!pending_next & \)!queue_short & /\1/
