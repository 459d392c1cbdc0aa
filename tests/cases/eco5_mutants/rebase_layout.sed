# Damages: frame_admission.sv
# rebase on a restart for no free word
# Survives: the margin that rebase sets is not read while the restart is pending, and the load replaces it
s/^\(  assign rebase = accept & !\)restart;/\1layout_change;/
