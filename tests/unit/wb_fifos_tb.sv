// Unit test of the two-clock FIFOs and their clear handshakes under resets of each side.
module wb_fifos_tb
  import dipladenia_pkg::*;
;

  // CLOCKS (ps)
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pix_clk = 1'b0;

  always #472 core_clk = ~core_clk;
  always #625 fab_clk = ~fab_clk;
  always #1667 pix_clk = ~pix_clk;

  int errors = 0;
  bit powered = 1'b0;                      // outputs are judged once the first reset has acted
  string test_name = "traffic";
  int seed = 1;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic pix_rst_n;

  reset_sync u_core_reset (.clk (core_clk), .rst_async_n (rst_core_n), .rst_sync_n (core_rst_n));
  reset_sync u_fab_reset (.clk (fab_clk), .rst_async_n (rst_fab_n), .rst_sync_n (fab_rst_n));
  reset_sync u_pix_reset (.clk (pix_clk), .rst_async_n (rst_pix_n), .rst_sync_n (pix_rst_n));

  // DRAIN LINK
  logic         core_clear_req;
  logic         core_quiet;
  logic         core_zero;
  logic         fab_clear_req;
  logic         fab_quiet;
  logic         fab_zero;
  logic         fab_live;
  logic         df_wr_en;
  logic [255:0] df_wr_data;
  logic [6:0]   df_free;
  logic         df_rd_valid;
  logic [255:0] df_rd_data;
  logic         df_rd_ready;
  logic [6:0]   df_rd_count;
  logic         dd_wr_en;
  descriptor_t  dd_wr_data;
  logic         dd_full;
  logic         dd_rd_valid;
  descriptor_t  dd_rd_data;
  logic         dd_rd_ready;

  link_clear u_link_clear (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_clear_req (core_clear_req),
    .core_quiet     (core_quiet),
    .core_zero      (core_zero),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .fab_clear_req  (fab_clear_req),
    .fab_quiet      (fab_quiet),
    .fab_zero       (fab_zero),
    .fab_live       (fab_live)
  );

  drain_fifo u_drain_fifo (
    .scan_en  (1'b0),
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_zero  (core_zero),
    .wr_clear (core_clear_req),
    .wr_en    (df_wr_en),
    .wr_data  (df_wr_data),
    .wr_free  (df_free),
    .rd_clk   (fab_clk),
    .rd_rst_n (fab_rst_n),
    .rd_zero  (fab_zero),
    .rd_live  (fab_live),
    .rd_valid (df_rd_valid),
    .rd_data  (df_rd_data),
    .rd_ready (df_rd_ready),
    .rd_count (df_rd_count)
  );

  descriptor_fifo u_descriptor_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_zero  (core_zero),
    .wr_clear (core_clear_req),
    .wr_en    (dd_wr_en),
    .wr_data  (dd_wr_data),
    .wr_full  (dd_full),
    .rd_clk   (fab_clk),
    .rd_rst_n (fab_rst_n),
    .rd_zero  (fab_zero),
    .rd_live  (fab_live),
    .rd_valid (dd_rd_valid),
    .rd_data  (dd_rd_data),
    .rd_ready (dd_rd_ready)
  );

  // WRITE SIDE OF THE DRAIN LINK
  // Bursts of 1 to 8 beats, each beat tagged with its burst number and index; the
  // descriptor follows a cycle after the last beat, as the write buffer sends it.
  bit   fab_paused = 1'b0;                // the AXI side takes no burst
  int   burst_number = 1;
  int   beats_sent = 0;
  int   burst_beats = 0;
  logic descriptor_due = 1'b0;
  logic writer_busy = 1'b0;

  function automatic logic [255:0] beat_pattern(input int burst, input int beat);
    return {8{32'(burst) * 32'h0001_0000 + 32'(beat) ^ 32'h5A5A_0000}};
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      df_wr_en <= 1'b0;
      dd_wr_en <= 1'b0;
      writer_busy <= 1'b0;
      descriptor_due <= 1'b0;
      core_quiet <= 1'b0;
    end else begin
      df_wr_en <= 1'b0;
      dd_wr_en <= 1'b0;
      core_quiet <= core_clear_req & !writer_busy & !descriptor_due & !df_wr_en;
      if (core_clear_req) begin
        writer_busy <= 1'b0;
        descriptor_due <= 1'b0;
        if (writer_busy || descriptor_due) begin
          burst_number <= burst_number + 1;
        end
      end else if (descriptor_due) begin
        if (!dd_full) begin
          dd_wr_en <= 1'b1;
          dd_wr_data <= '{addr: 32'(burst_number), len: 4'(burst_beats - 1), tag: '0, last: 1'b0,
                          awcache: '0, awprot: '0, awqos: '0};
          descriptor_due <= 1'b0;
          burst_number <= burst_number + 1;
        end
      end else if (writer_busy) begin
        if (df_free > 7'd2 && $urandom_range(0, 3) != 0) begin
          df_wr_en <= 1'b1;
          df_wr_data <= beat_pattern(burst_number, beats_sent);
          beats_sent <= beats_sent + 1;
          if (beats_sent + 1 == burst_beats) begin
            writer_busy <= 1'b0;
            descriptor_due <= 1'b1;
          end
        end
      end else if ($urandom_range(0, 2) == 0) begin
        writer_busy <= 1'b1;
        beats_sent <= 0;
        burst_beats <= fab_paused ? 1 : $urandom_range(1, 8);
      end
    end
  end

  // READ SIDE OF THE DRAIN LINK
  // Like the AXI master: a burst is issued once its beats are all in the FIFO, and an
  // issued burst always sends all its beats, also during a clear.
  int   issued_number = 0;
  int   issued_beats = 0;
  int   beats_read = 0;
  int   last_burst = 0;
  int   bursts_read = 0;
  logic issued = 1'b0;

  logic fab_willing = 1'b0;

  always_ff @(posedge fab_clk) begin
    fab_willing <= ($urandom_range(0, 4) != 0);
  end

  assign dd_rd_ready = !issued & !fab_clear_req & !fab_paused & (df_rd_count > 7'(dd_rd_data.len));
  assign df_rd_ready = issued & fab_willing;
  assign fab_quiet = !issued;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      issued <= 1'b0;
    end else begin
      if (dd_rd_valid && dd_rd_ready) begin
        issued <= 1'b1;
        issued_number <= int'(dd_rd_data.addr);
        issued_beats <= int'(dd_rd_data.len) + 1;
        beats_read <= 0;
        if (powered && int'(dd_rd_data.addr) <= last_burst) begin
          fail($sformatf("burst %0d after burst %0d", dd_rd_data.addr, last_burst));
        end
        if (powered) begin
          last_burst <= int'(dd_rd_data.addr);
        end
      end
      if (issued && df_rd_valid && df_rd_ready) begin
        if (powered && df_rd_data !== beat_pattern(issued_number, beats_read)) begin
          fail($sformatf("burst %0d beat %0d: wrong data", issued_number, beats_read));
        end
        beats_read <= beats_read + 1;
        if (beats_read + 1 == issued_beats) begin
          issued <= 1'b0;
          bursts_read <= bursts_read + 1;
        end
      end
    end
  end

  // PANEL LINK
  logic        pf_wr_en;
  logic [63:0] pf_wr_data;
  logic        pf_room;
  logic        pf_rd_valid;
  logic [63:0] pf_rd_data;
  logic        pf_rd_ready;
  logic        pix_quiet;
  logic        pn_valid;
  logic        pn_ready;
  logic [59:0] pn_pixel;
  logic        pn_sof;
  logic        pn_eol;

  panel_fifo u_panel_fifo (
    .scan_en  (1'b0),
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_en    (pf_wr_en),
    .wr_data  (pf_wr_data),
    .wr_room  (pf_room),
    .rd_clk   (pix_clk),
    .rd_rst_n (pix_rst_n),
    .rd_valid (pf_rd_valid),
    .rd_data  (pf_rd_data),
    .rd_ready (pf_rd_ready),
    .rd_quiet (pix_quiet)
  );

  panel_output u_panel_output (
    .clk      (pix_clk),
    .rst_n    (pix_rst_n),
    .in_valid (pf_rd_valid),
    .in_data  (pf_rd_data),
    .in_ready (pf_rd_ready),
    .quiet    (pix_quiet),
    .pn_valid (pn_valid),
    .pn_ready (pn_ready),
    .pn_pixel (pn_pixel),
    .pn_sof   (pn_sof),
    .pn_eol   (pn_eol)
  );

  // Beats enter as from the pixel input: the ready flag reaches the blender through a
  // flop, and a beat takes two more cycles to the FIFO.
  logic [59:0] panel_sequence = 60'd1;
  logic        blender_ready = 1'b0;
  logic        handshake = 1'b0;
  logic        input_valid = 1'b0;
  int          panel_lost = 0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      blender_ready <= 1'b0;
      input_valid <= 1'b0;
      pf_wr_en <= 1'b0;
    end else begin
      blender_ready <= pf_room;
      handshake = blender_ready && ($urandom_range(0, 2) != 0);
      input_valid <= handshake;
      pf_wr_en <= input_valid;
      if (input_valid) begin
        pf_wr_data <= {4'd0, panel_sequence};
        panel_sequence <= panel_sequence + 60'd1;
      end
      if (input_valid && core_clear_req) begin
        panel_lost++;
      end
    end
  end

  // The panel sees increasing beat numbers; a gap is allowed only across a clear, which may
  // lose the beats in the FIFO.
  logic [59:0] panel_last = '0;
  int          panel_beats = 0;
  int          panel_gaps = 0;
  bit          panel_gap_allowed = 1'b1;

  always_ff @(posedge pix_clk) begin
    pn_ready <= ($urandom_range(0, 3) != 0);
  end

  logic pix_clearing;

  assign pix_clearing = u_panel_fifo.read_clear_req;

  always_ff @(posedge pix_clk) begin
    if (pix_clearing || !pix_rst_n || !powered) begin
      panel_gap_allowed <= 1'b1;
    end else if (pn_valid && pn_ready) begin
      if (pn_pixel <= panel_last) begin
        fail($sformatf("panel beat %0d after %0d", pn_pixel, panel_last));
      end
      if (pn_pixel != panel_last + 60'd1 && !panel_gap_allowed) begin
        fail($sformatf("panel beat %0d follows %0d", pn_pixel, panel_last));
      end
      if (pn_pixel != panel_last + 60'd1) begin
        panel_gaps++;
      end
      panel_last <= pn_pixel;
      panel_beats <= panel_beats + 1;
      panel_gap_allowed <= 1'b0;
    end
  end

  // PANEL DURING A CLEAR
  // The panel side finishes the beat that it holds and takes no other.
  int clear_beats = 0;

  always_ff @(posedge pix_clk) begin
    if (!pix_clearing) begin
      clear_beats <= 0;
    end else if (pn_valid && pn_ready) begin
      clear_beats <= clear_beats + 1;
      if (clear_beats >= 1) begin
        fail("panel sends a second beat during a clear");
      end
    end
  end

  // POINTER JUMPS
  // A pointer moves by anything but one step only while the other side ignores it.
  logic [6:0] drain_write_before;
  logic [4:0] desc_write_before;
  logic [7:0] panel_write_before;
  logic [6:0] drain_read_before;
  logic [7:0] panel_read_before;

  always_ff @(posedge core_clk) begin
    drain_write_before <= u_drain_fifo.write_binary;
    desc_write_before <= u_descriptor_fifo.write_binary;
    panel_write_before <= u_panel_fifo.write_binary;
    if (core_rst_n && $time > 100000) begin
      if (u_drain_fifo.write_binary != drain_write_before && u_drain_fifo.write_binary != drain_write_before + 7'd1
          && u_link_clear.fab_live) begin
        fail("drain write pointer jumps while the read side uses it");
      end
      if (u_descriptor_fifo.write_binary != desc_write_before && u_descriptor_fifo.write_binary != desc_write_before + 5'd1
          && u_link_clear.fab_live) begin
        fail("descriptor write pointer jumps while the read side uses it");
      end
      if (u_panel_fifo.write_binary != panel_write_before && u_panel_fifo.write_binary != panel_write_before + 8'd1
          && u_panel_fifo.read_live) begin
        fail("panel write pointer jumps while the read side uses it");
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    drain_read_before <= u_drain_fifo.read_binary;
    if (fab_rst_n && $time > 100000 && u_drain_fifo.read_binary != drain_read_before
        && u_drain_fifo.read_binary != drain_read_before + 7'd1 && !core_clear_req) begin
      fail("drain read pointer jumps while the write side uses it");
    end
  end

  always_ff @(posedge pix_clk) begin
    panel_read_before <= u_panel_fifo.read_binary;
    if (pix_rst_n && $time > 100000 && u_panel_fifo.read_binary != panel_read_before
        && u_panel_fifo.read_binary != panel_read_before + 8'd1 && !u_panel_fifo.write_clear_req) begin
      fail("panel read pointer jumps while the write side uses it");
    end
  end

  // CONTROL OUTPUTS KNOWN
  always_ff @(posedge fab_clk) begin
    if (fab_rst_n && ($isunknown(df_rd_valid) || $isunknown(dd_rd_valid) || $isunknown(df_rd_count))) begin
      fail("read side of the drain link unknown");
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && ($isunknown(pf_room) || $isunknown(df_free) || $isunknown(dd_full) || $isunknown(core_clear_req))) begin
      fail("write side unknown");
    end
  end

  // RESET PATTERNS
  task automatic core_reset(input int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    rst_core_n = 1'b1;
  endtask

  task automatic fab_reset(input int cycles);
    rst_fab_n = 1'b0;
    repeat (cycles) @(posedge fab_clk);
    rst_fab_n = 1'b1;
  endtask

  task automatic pix_reset(input int cycles);
    rst_pix_n = 1'b0;
    repeat (cycles) @(posedge pix_clk);
    rst_pix_n = 1'b1;
  endtask

  task automatic run_for(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  int bursts_before;
  int panel_before;

  task automatic expect_progress(input string what);
    bursts_before = bursts_read;
    panel_before = panel_beats;
    run_for(3000);
    if (bursts_read <= bursts_before + 10) begin
      fail($sformatf("drain link stalled after %s", what));
    end
    if (panel_beats <= panel_before + 100) begin
      fail($sformatf("panel link stalled after %s", what));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      core_reset(4);
      fab_reset(4);
      pix_reset(4);
    join
    powered = 1'b1;
    expect_progress("power-up");

    for (int round = 0; round < 24; round++) begin
      int choice;
      choice = (test_name == "together") ? 3 : round % 4;
      if (round % 3 == 1) begin
        // The AXI side stops taking bursts, and single-beat bursts fill the descriptor FIFO.
        fab_paused = 1'b1;
        run_for(600);
        fab_paused = 1'b0;
      end
      run_for($urandom_range(1, 400));
      case (choice)
        0: core_reset($urandom_range(4, 12));
        1: fab_reset($urandom_range(4, 12));
        2: pix_reset($urandom_range(4, 12));
        default: begin
          fork
            core_reset($urandom_range(4, 12));
            begin
              #($urandom_range(0, 3000));
              fab_reset($urandom_range(4, 12));
            end
            begin
              #($urandom_range(0, 3000));
              pix_reset($urandom_range(4, 12));
            end
          join
        end
      endcase
      expect_progress($sformatf("reset round %0d", round));
    end

    if (errors == 0) begin
      $display("wb_fifos %s: PASS (%0d bursts, %0d panel beats, %0d panel gaps)", test_name, bursts_read,
               panel_beats, panel_gaps);
    end else begin
      $display("wb_fifos %s: FAIL (%0d errors)", test_name, errors);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("wb_fifos %s: FAIL (watchdog)", test_name);
    $finish;
  end

endmodule
