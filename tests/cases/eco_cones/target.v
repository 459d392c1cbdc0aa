module top (a, b, c, clk, y);
  input a;
  input b;
  input c;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire state_n;
  INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
  AND2x2_ASAP7_75t_L u2 (.A(n1), .B(b), .Y(n2));
  NAND2x1_ASAP7_75t_L u4 (.A(n2), .B(c), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \state_q$_DFF_P_  (.CLK(clk), .D(n3), .QN(state_n));
  INVx1_ASAP7_75t_L u3 (.A(state_n), .Y(y));
endmodule
