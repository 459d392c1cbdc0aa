// Coverage probe of the panel clear test: the panel FIFO clear and the pending bank, once a cycle.
module panel_clear_probe;

  always @(negedge dipladenia_wb_tb.clk_core) begin
    logic clearing;
    logic pending;
    clearing = dipladenia_wb_tb.dut.u_panel_fifo.wr_clearing;
    pending = dipladenia_wb_tb.dut.u_settings_cdc.pending_valid;
    dipladenia_wb_tb.probe_cycle++;
    if (dipladenia_wb_tb.rst_core_n !== 1'b1)
      dipladenia_wb_tb.probe_core_high = -1;
    else if (dipladenia_wb_tb.probe_core_high < 0)
      dipladenia_wb_tb.probe_core_high = dipladenia_wb_tb.probe_cycle;
    if (dipladenia_wb_tb.probe_armed) begin
      if (clearing === 1'b1 && dipladenia_wb_tb.probe_clearing !== 1'b1)
        dipladenia_wb_tb.probe_clear_start = dipladenia_wb_tb.probe_cycle;
      if (clearing !== 1'b1 && dipladenia_wb_tb.probe_clearing === 1'b1)
        dipladenia_wb_tb.probe_clear_end = dipladenia_wb_tb.probe_cycle - 1;
      if (pending === 1'b1 && dipladenia_wb_tb.probe_pending !== 1'b1 && dipladenia_wb_tb.probe_arrival < 0)
        dipladenia_wb_tb.probe_arrival = dipladenia_wb_tb.probe_cycle;
    end
    dipladenia_wb_tb.probe_clearing = clearing;
    dipladenia_wb_tb.probe_pending = pending;
  end

  initial
    dipladenia_wb_tb.probe_present = 1'b1;

endmodule

bind dipladenia_wb_tb panel_clear_probe u_panel_clear_probe ();
