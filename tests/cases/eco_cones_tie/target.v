module top (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire state_n;
  DFFHQNx1_ASAP7_75t_L \state_q$_DFF_P_  (.CLK(clk), .D(a), .QN(state_n));
  INVx1_ASAP7_75t_L u2 (.A(state_n), .Y(y));
endmodule
