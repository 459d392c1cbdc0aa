# Damages: frame_admission.sv
# count loaded at every restart done
# Survives: the extra load at an earlier restart is overwritten by the load at the last one, and the free count is not used while a restart is pending
s/^\(  assign load = restart_pending & restart_done\) & last_restart;/\1;/
