// Coverage probe of the configuration reset status test: takes and copies of the pending bank, once a cycle.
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

  initial
    dipladenia_wb_tb.copy_probe_present = 1'b1;

endmodule

bind dipladenia_wb_tb cfg_status_probe u_cfg_status_probe ();
