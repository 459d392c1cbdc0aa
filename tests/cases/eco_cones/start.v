module top (a, b, c, clk, y);
  input a;
  input b;
  input c;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire state_n;
  wire high;
  INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
  AND2x2_ASAP7_75t_L u2 (.A(n1), .B(b), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \state_q$_DFF_P_  (.CLK(clk), .D(n2), .QN(state_n));
  INVx1_ASAP7_75t_L u3 (.A(state_n), .Y(y));
  TIEHIx1_ASAP7_75t_L spare00_tiehix1_1 (.H(high));
  NAND2x1_ASAP7_75t_L spare00_nand2x1_1 (.A(high), .B(high));
endmodule
