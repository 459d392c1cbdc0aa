# Damages: register_port.sv
# ID revision bit 0 stuck at 0
s/^\(  localparam logic \[31:0\] BLOCK_ID = \)32'h5742_0203;/\132'h5742_0202;/
