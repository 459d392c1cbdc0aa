module top (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire state_n;
  wire high;
  wire low;
  AND2x2_ASAP7_75t_L u1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \state_q$_DFF_P_  (.CLK(clk), .D(n1), .QN(state_n));
  INVx1_ASAP7_75t_L u2 (.A(state_n), .Y(y));
  TIEHIx1_ASAP7_75t_L spare00_tiehix1_1 (.H(high));
  TIELOx1_ASAP7_75t_L spare00_tielox1_1 (.L(low));
  NAND2x1_ASAP7_75t_L spare00_nand2x1_1 (.A(high), .B(high));
  NOR2x1_ASAP7_75t_L spare00_nor2x1_1 (.A(low), .B(low));
endmodule
