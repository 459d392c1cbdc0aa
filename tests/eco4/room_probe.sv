// Coverage probe of the queue skid test: opening beats that meet the write buffer with at most 3 free words.
module room_probe;

  always @(negedge dipladenia_wb_tb.clk_core)
    if (dipladenia_wb_tb.room_probe_armed && dipladenia_wb_tb.dut.u_write_buffer.u_admission.opens === 1'b1 &&
        dipladenia_wb_tb.dut.u_write_buffer.u_admission.u_occupancy.free <= 12'd3) begin
      dipladenia_wb_tb.room_probe_opens++;
      if (dipladenia_wb_tb.dut.u_write_buffer.u_admission.sof === 1'b1)
        dipladenia_wb_tb.room_probe_starts++;
    end

  initial
    dipladenia_wb_tb.room_probe_present = 1'b1;

endmodule

bind dipladenia_wb_tb room_probe u_room_probe ();
