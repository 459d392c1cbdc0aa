# Damages: start.v
# The start holds a register that the new netlist lacks.
# Expected: sinks only in the start netlist that are no spares: extra_q/D
s/^  INVx1_ASAP7_75t_L u3 (.A(state_n), .Y(y));$/&\n  DFFHQNx1_ASAP7_75t_L \\extra_q$_DFF_P_  (.CLK(clk), .D(n1), .QN(extra_n));/
