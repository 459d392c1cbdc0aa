# Damages: frame_admission.sv
# pending state ends with the first restart done
s/^\(  assign pending_next = restart | (restart_pending & !(restart_done\) & last_restart\() & !clear_start);\)/\1\2/
