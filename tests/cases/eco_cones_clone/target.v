module top (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire req_n;
  wire out_n;
  INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \req_q$_DFF_P_  (.CLK(clk), .D(n1), .QN(req_n));
  NOR2x1_ASAP7_75t_L u2 (.A(req_n), .B(b), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \out_q$_DFF_P_  (.CLK(clk), .D(n2), .QN(out_n));
  INVx1_ASAP7_75t_L u3 (.A(out_n), .Y(y));
endmodule
