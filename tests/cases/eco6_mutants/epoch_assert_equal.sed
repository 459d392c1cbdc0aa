# Damages: frame_admission.sv
# epoch assertion on equal epochs
# Survives: the changed assertion fires only for a restart in the cycle in which the writer ends the last pending one, and the original one only at a fourth pending restart; no test reaches either
s/^\(    !(restart && restart_pending && (\)2'(epoch + 2'd1) == write_epoch)));/\1epoch == write_epoch)));/
