# Damages: register_port.sv
# Expected: lockstep test=registers,seed=1 init=zeros: FAIL (
# Expected: lockstep test=core_reset_cut,seed=1 init=ones: FAIL (
# The ID reads one revision too far, which the exception for the ID register must not cover.
s/localparam logic \[31:0\] BLOCK_ID = 32'h5742_0201;/localparam logic [31:0] BLOCK_ID = 32'h5742_0202;/
