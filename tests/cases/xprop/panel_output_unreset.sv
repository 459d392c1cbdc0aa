// The panel output register loses its reset, so pn_valid keeps its power-up value.
// Expected: xprop: FAIL pn_valid
module xprop_case;

  initial begin
    force xprop_tb.dut.u_panel_output.rst_n = 1'b1;
  end

endmodule
