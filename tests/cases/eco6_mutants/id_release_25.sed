# Damages: register_port.sv
# ID of release 2.5
s/^\(  localparam logic \[31:0\] BLOCK_ID = \)32'h5742_0206;/\132'h5742_0205;/
