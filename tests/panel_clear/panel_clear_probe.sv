// Coverage probe of the panel clear test: the panel FIFO clear and the pending bank, once a cycle.
module panel_clear_probe;

  always @(negedge dipladenia_wb_tb.clk_core) begin
    logic clearing;
    logic pending;
    logic offered;
    logic accepted;
    clearing = dipladenia_wb_tb.dut.u_panel_fifo.wr_clearing;
    pending = dipladenia_wb_tb.dut.u_settings_cdc.pending_valid;
    offered = dipladenia_wb_tb.bl_valid === 1'b1;
    accepted = offered && dipladenia_wb_tb.bl_ready === 1'b1;
    dipladenia_wb_tb.probe_cycle++;
    if (dipladenia_wb_tb.rst_core_n !== 1'b1)
      dipladenia_wb_tb.probe_core_high = -1;
    else if (dipladenia_wb_tb.probe_core_high < 0)
      dipladenia_wb_tb.probe_core_high = dipladenia_wb_tb.probe_cycle;
    if (dipladenia_wb_tb.probe_armed) begin
      if (clearing === 1'b1 && dipladenia_wb_tb.probe_clearing !== 1'b1) begin
        dipladenia_wb_tb.probe_clear_start = dipladenia_wb_tb.probe_cycle;
        dipladenia_wb_tb.probe_clear_start_time = $realtime;
      end
      if (clearing !== 1'b1 && dipladenia_wb_tb.probe_clearing === 1'b1) begin
        dipladenia_wb_tb.probe_clear_end = dipladenia_wb_tb.probe_cycle - 1;
        dipladenia_wb_tb.probe_clear_end_time = $realtime;
      end
      if (pending === 1'b1 && dipladenia_wb_tb.probe_pending !== 1'b1 && dipladenia_wb_tb.probe_arrival < 0) begin
        dipladenia_wb_tb.probe_arrival = dipladenia_wb_tb.probe_cycle;
        dipladenia_wb_tb.probe_arrival_time = $realtime;
      end

      // Hold window, from the second cycle of the request to the first after it
      if (dipladenia_wb_tb.probe_clearing === 1'b1) begin
        if (dipladenia_wb_tb.probe_window_cycles == 0)
          dipladenia_wb_tb.probe_window_lead = offered;
        if (accepted) begin
          if (dipladenia_wb_tb.probe_window_beats == 0) begin
            dipladenia_wb_tb.probe_window_first = dipladenia_wb_tb.probe_window_cycles;
            dipladenia_wb_tb.probe_window_first_time = $realtime;
          end
          dipladenia_wb_tb.probe_window_beats++;
        end else if (offered)
          dipladenia_wb_tb.probe_window_stalls++;
        dipladenia_wb_tb.probe_window_cycles++;
      end
    end
    dipladenia_wb_tb.probe_clearing = clearing;
    dipladenia_wb_tb.probe_pending = pending;
  end

  initial
    dipladenia_wb_tb.probe_present = 1'b1;

endmodule

bind dipladenia_wb_tb panel_clear_probe u_panel_clear_probe ();
