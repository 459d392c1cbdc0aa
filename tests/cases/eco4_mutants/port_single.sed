# Damages: frame_admission.sv
# port beats counted once
s/^\(                         + \){2'b00, \(port_ready | wb_room\), 1'b0};/\1{3'b000, \2};/
