# Damages: register_port.sv
# Expected: lockstep_eco3 test=registers,seed=1 init=zeros: FAIL (first other difference cfg_rdata (ID read) at
# Expected: lockstep_eco3 test=core_reset_cut,seed=1 init=ones: FAIL (first other difference cfg_rdata (ID read) at
# The ID reads revision 7, which differs from release 2.2's in bit 2 as well as in bit 1.
s/localparam logic \[31:0\] BLOCK_ID = 32'h5742_0203;/localparam logic [31:0] BLOCK_ID = 32'h5742_0207;/
