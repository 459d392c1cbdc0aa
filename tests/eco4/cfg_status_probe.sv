// Coverage probe of the reset status tests: takes and copies of the pending bank, and sets crossing at a core reset.
module cfg_status_probe;

  always @(negedge dipladenia_wb_tb.clk_core) begin
    logic take;
    logic copy;
    take = dipladenia_wb_tb.dut.u_settings_cdc.take === 1'b1;
    copy = dipladenia_wb_tb.dut.u_settings_cdc.capture === 1'b1;
    dipladenia_wb_tb.copy_probe_cycle++;
    if (dipladenia_wb_tb.copy_probe_armed) begin
      if (take && dipladenia_wb_tb.copy_probe_take < 0)
        dipladenia_wb_tb.copy_probe_take = dipladenia_wb_tb.copy_probe_cycle;
      if (copy && dipladenia_wb_tb.copy_probe_copy < 0)
        dipladenia_wb_tb.copy_probe_copy = dipladenia_wb_tb.copy_probe_cycle;
      if (take && copy)
        dipladenia_wb_tb.copy_probe_meets++;
    end
  end

  always @(negedge dipladenia_wb_tb.rst_core_n)
    if (dipladenia_wb_tb.crossing_probe_armed && dipladenia_wb_tb.dut.u_settings_cdc.request_q === 1'b1 &&
        dipladenia_wb_tb.dut.u_settings_cdc.pending_q === 1'b0)
      dipladenia_wb_tb.crossing_probe_in_flight++;

  initial begin
    dipladenia_wb_tb.copy_probe_present = 1'b1;
    dipladenia_wb_tb.crossing_probe_present = 1'b1;
  end

endmodule

bind dipladenia_wb_tb cfg_status_probe u_cfg_status_probe ();
