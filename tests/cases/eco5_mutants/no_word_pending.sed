# Damages: frame_admission.sv
# no_word without !restart_pending
# Survives: a first beat meets a pending restart with no free word only while the ready flag holds the blender, and a pair of first beats is refused by doomed
s/^\(  assign no_word = free_empty\) & !restart_pending;/\1;/
