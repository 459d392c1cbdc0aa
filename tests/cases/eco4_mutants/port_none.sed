# Damages: frame_admission.sv
# port beats stuck at 0
s/^\(                         + {2'b00, \)port_ready | wb_room\(, 1'b0};\)/\11'b0\2/
