# Damages: register_port.sv
# ID of release 2.6
s/^\(  localparam logic \[31:0\] BLOCK_ID = \)32'h5742_0207;/\132'h5742_0206;/
