// Race-free models of the kit's sequential cells, which replace its table-based ones in a netlist run.

// FLIP-FLOPS
// Nonblocking updates, so that a flop of one kind feeding a flop of another never passes a value
// through in the same edge, which the kit's table models do in Verilator.
`define ASAP7_SDF(name, edge_kind) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(edge_kind CLK) QN <= ~(SE ? SI : D); \
endmodule
`define ASAP7_DFFQN(name, edge_kind) \
module name (output reg QN, input D, input CLK); \
  always @(edge_kind CLK) QN <= ~D; \
endmodule
`define ASAP7_DFFQ(name, edge_kind) \
module name (output reg Q, input D, input CLK); \
  always @(edge_kind CLK) Q <= D; \
endmodule

`ASAP7_SDF(SDFHx1_ASAP7_75t_R, posedge)
`ASAP7_SDF(SDFHx2_ASAP7_75t_R, posedge)
`ASAP7_SDF(SDFHx3_ASAP7_75t_R, posedge)
`ASAP7_SDF(SDFHx4_ASAP7_75t_R, posedge)
`ASAP7_SDF(SDFLx1_ASAP7_75t_R, negedge)
`ASAP7_SDF(SDFLx2_ASAP7_75t_R, negedge)
`ASAP7_SDF(SDFLx3_ASAP7_75t_R, negedge)
`ASAP7_SDF(SDFLx4_ASAP7_75t_R, negedge)
`ASAP7_DFFQN(DFFHQNx1_ASAP7_75t_R, posedge)
`ASAP7_DFFQN(DFFHQNx2_ASAP7_75t_R, posedge)
`ASAP7_DFFQN(DFFHQNx3_ASAP7_75t_R, posedge)
`ASAP7_DFFQ(DFFHQx4_ASAP7_75t_R, posedge)
`ASAP7_DFFQN(DFFLQNx1_ASAP7_75t_R, negedge)
`ASAP7_DFFQN(DFFLQNx2_ASAP7_75t_R, negedge)
`ASAP7_DFFQN(DFFLQNx3_ASAP7_75t_R, negedge)
`ASAP7_DFFQ(DFFLQx4_ASAP7_75t_R, negedge)

// SET AND RESET
// Active low; a low SETN wins, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

// CLOCK GATES
// The enable latch is open while CLK is low, and SE forces the clock on.
`define ASAP7_ICG(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  logic enable_latch; \
  always_latch if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_R)

// LATCHES
`define ASAP7_LATCH(name, open) \
module name (output logic Q, input D, input CLK); \
  always_latch if (open) Q = D; \
endmodule

`ASAP7_LATCH(DHLx1_ASAP7_75t_R, CLK)
`ASAP7_LATCH(DHLx2_ASAP7_75t_R, CLK)
`ASAP7_LATCH(DHLx3_ASAP7_75t_R, CLK)
`ASAP7_LATCH(DLLx1_ASAP7_75t_R, !CLK)
`ASAP7_LATCH(DLLx2_ASAP7_75t_R, !CLK)
`ASAP7_LATCH(DLLx3_ASAP7_75t_R, !CLK)

`undef ASAP7_SDF
`undef ASAP7_DFFQN
`undef ASAP7_DFFQ
`undef ASAP7_ICG
`undef ASAP7_LATCH
