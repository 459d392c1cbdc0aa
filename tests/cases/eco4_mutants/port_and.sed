# Damages: frame_admission.sv
# port beats with AND for OR
s/^\(                         + {2'b00, port_ready\) | \(wb_room, 1'b0};\)/\1 \& \2/
