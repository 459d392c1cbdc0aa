# Damages: start.v
# Expected: eco netlist: FAIL 1 cells left dangling
# Expected: u_axi_write_master.stale_q$_DFF_P_ (SDFHx1_ASAP7_75t_L) drives nothing
s/\.B(last_n), \.Y(either_open)/.B(stale_n), .Y(either_open)/
/^  INVx1_ASAP7_75t_L _109_ /i\
  SDFHx1_ASAP7_75t_L \\u_axi_write_master.stale_q$_DFF_P_  (.CLK(fab_clk), .D(wb_valid), .SE(scan_en), .SI(scan_in), .QN(stale_n));
