// Unit test of the blender port: geometry checks, settings switch, ready and panel writes.
module input_tb
  import dipladenia_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  // DEVICE
  logic        bl_valid = 1'b0;
  logic        bl_ready;
  logic [59:0] bl_pixel = '0;
  logic        bl_sof = 1'b0;
  logic        bl_eol = 1'b0;
  logic        pending_valid = 1'b0;
  settings_t   pending_settings = '0;
  logic        pending_take;
  settings_t   frame_settings;
  logic        beat_valid;
  logic [59:0] beat_pixel;
  logic        beat_sof;
  logic        beat_eol;
  logic        beat_last;
  logic        beat_wb;
  logic        wb_abort;
  logic        wb_room = 1'b1;
  logic        pf_wr_en;
  logic [63:0] pf_wr_data;
  logic        pf_room = 1'b1;
  logic        drain_clearing = 1'b1;
  logic        panel_clearing = 1'b1;
  logic        geometry_error;

  pixel_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .bl_valid         (bl_valid),
    .bl_ready         (bl_ready),
    .bl_pixel         (bl_pixel),
    .bl_sof           (bl_sof),
    .bl_eol           (bl_eol),
    .pending_valid    (pending_valid),
    .pending_settings (pending_settings),
    .pending_take     (pending_take),
    .frame_settings   (frame_settings),
    .beat_valid       (beat_valid),
    .beat_pixel       (beat_pixel),
    .beat_sof         (beat_sof),
    .beat_eol         (beat_eol),
    .beat_last        (beat_last),
    .beat_wb          (beat_wb),
    .wb_abort         (wb_abort),
    .wb_room          (wb_room),
    .pf_wr_en         (pf_wr_en),
    .pf_wr_data       (pf_wr_data),
    .pf_room          (pf_room),
    .drain_clearing   (drain_clearing),
    .panel_clearing   (panel_clearing),
    .geometry_error   (geometry_error)
  );

  // REFERENCE MODEL
  typedef struct packed {
    logic        valid;
    logic [59:0] pixel;
    logic        sof;
    logic        eol;
    logic        last;
    logic        wb;
    logic        abort;
    logic        error;
    logic        panel;
  } beat_t;

  settings_t reset_settings;
  settings_t model_settings;               // settings of the frame in progress
  logic      model_in_frame;
  logic      model_after_cut;
  logic      model_writing;
  int        model_line;
  int        model_beat;
  int        sets_taken;
  int        frames_done;
  int        frames_cut;
  int        stray_beats;

  function automatic logic writeback_allowed(settings_t settings);
    logic wide;
    wide = settings.format inside {FMT_ARGB8888, FMT_RGB101010, FMT_YCBCR444};
    return settings.wb_enable && (!settings.tile_order || (wide && settings.height % 4 == 0));
  endfunction

  function automatic void model_reset();
    model_settings = reset_settings;
    model_in_frame = 1'b0;
    model_after_cut = 1'b0;
    model_writing = 1'b0;
    model_line = 0;
    model_beat = 0;
  endfunction

  // One accepted beat, with the pending set offered while it sits in the input register.
  function automatic beat_t model_beat_in(logic [59:0] pixel, logic sof, logic eol, logic offered, settings_t offered_settings);
    beat_t result;
    logic  line_end;
    result = '0;
    result.valid = 1'b1;
    result.pixel = pixel;
    result.sof = sof;
    result.eol = eol;
    if (sof) begin
      if (model_in_frame) begin
        result.error = 1'b1;
        result.abort = model_writing;
        frames_cut++;
      end
      if (offered) begin
        model_settings = offered_settings;
        sets_taken++;
      end
      model_in_frame = 1'b1;
      model_after_cut = 1'b0;
      model_line = 0;
      model_beat = 0;
      model_writing = writeback_allowed(model_settings);
    end
    result.panel = model_settings.panel_enable;
    if (!model_in_frame) begin
      result.error = !model_after_cut;
      stray_beats++;
      return result;
    end
    line_end = (model_beat == 8 * model_settings.width16 - 1);
    if (eol != line_end) begin
      result.error = 1'b1;
      result.abort = result.abort | (model_writing & !sof);
      model_in_frame = 1'b0;
      model_after_cut = 1'b1;
      model_writing = 1'b0;
      frames_cut++;
      return result;
    end
    result.wb = model_writing;
    if (!line_end) begin
      model_beat++;
    end else if (model_line == model_settings.height - 1) begin
      result.last = 1'b1;
      model_in_frame = 1'b0;
      model_writing = 1'b0;
      frames_done++;
    end else begin
      model_beat = 0;
      model_line++;
    end
    return result;
  endfunction

  function automatic logic model_ready(settings_t settings, logic panel_room, logic buffer_room);
    if (settings.panel_enable) begin
      return panel_room;
    end
    if (settings.wb_enable) begin
      return buffer_room;
    end
    return 1'b1;
  endfunction

  // STIMULUS
  // Beats wait here with their markers until the blender presents them.
  typedef struct packed {
    logic [59:0] pixel;
    logic        sof;
    logic        eol;
  } source_t;

  source_t source [$];
  int      valid_percent = 100;
  int      room_percent = 100;
  int      pending_percent = 50;
  int      clear_percent = 1;              // a clear started from the far side, in any cycle

  // Cycles left of each clear handshake. The clears that a reset starts run for
  // reset_clear_cycles, or for a random time below 40 cycles when that is negative.
  int      drain_clear_left;
  int      panel_clear_left;
  int      reset_clear_cycles[2] = '{-1, -1};

  function automatic settings_t random_settings();
    settings_t settings;
    settings = settings_t'($bits(settings_t)'({8{$urandom()}}));
    settings.wb_enable = ($urandom_range(0, 3) != 0);
    settings.panel_enable = 1'($urandom());
    settings.tile_order = ($urandom_range(0, 3) == 0);
    settings.format = 3'($urandom_range(0, 4));
    settings.width16 = 7'($urandom_range(4, 6));
    settings.height = ($urandom_range(0, 2) == 0) ? 12'(4 * $urandom_range(1, 2)) : 12'($urandom_range(1, 5));
    return settings;
  endfunction

  // A frame of the given geometry, with one fault at beat fault_beat:
  // 0 none, 1 end of line moved, 2 end of line dropped, 3 cut by a new frame, 4 stray beat after it.
  task automatic queue_frame(int width16, int height, int fault, int fault_beat);
    int line_beats;
    int total;
    line_beats = 8 * width16;
    total = line_beats * height;
    for (int beat = 0; beat < total; beat++) begin
      source_t item;
      item.pixel = {$urandom(), $urandom()};
      item.sof = (beat == 0);
      item.eol = ((beat + 1) % line_beats) == 0;
      if (beat == fault_beat) begin
        if (fault == 1) begin
          item.eol = !item.eol;
        end else if (fault == 2 && item.eol) begin
          item.eol = 1'b0;
        end else if (fault == 3) begin
          return;
        end
      end
      source.push_back(item);
    end
    if (fault == 4) begin
      for (int beat = 0; beat < fault_beat % 3 + 1; beat++) begin
        source.push_back('{pixel: 60'($urandom()), sof: 1'b0, eol: 1'($urandom())});
      end
    end
  endtask

  // CHECKS
  beat_t     expected_beats [$];
  settings_t expected_settings;
  settings_t frame_output_settings;
  logic      expected_ready;
  logic      ready_known;
  logic      accepted;
  logic      reset_seen;
  int        beats_checked;
  int        cycles;
  int        takes_seen;
  logic      take_on_edge;                 // pending_take was high before the last edge
  logic [1:0] model_recovering;            // panel FIFO and drain link clears of the last reset
  int        recovery_cycles;

  task automatic check_outputs();
    beat_t expected;
    beat_t actual;
    expected = '0;
    if (expected_beats.size() > 0) begin
      expected = expected_beats.pop_front();
    end

    // Pixels only matter on beats that are written back.
    actual = '{valid: beat_valid, pixel: expected.wb ? beat_pixel : expected.pixel, sof: beat_sof, eol: beat_eol,
               last: beat_last, wb: beat_wb, abort: wb_abort, error: geometry_error, panel: pf_wr_en};
    if (!expected.valid) begin
      if (beat_valid || beat_wb || beat_last || wb_abort || geometry_error || pf_wr_en) begin
        errors++;
        $display("FAIL output without a beat at cycle %0d", cycles);
      end
      return;
    end
    beats_checked++;
    if (actual !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL beat at cycle %0d: valid sof eol last wb abort error panel %b%b%b%b%b%b%b%b expected %b%b%b%b%b%b%b%b",
                 cycles, actual.valid, actual.sof, actual.eol, actual.last, actual.wb, actual.abort, actual.error, actual.panel,
                 expected.valid, expected.sof, expected.eol, expected.last, expected.wb, expected.abort, expected.error, expected.panel);
      end
    end
    if (pf_wr_en && pf_wr_data !== {2'b00, expected.eol, expected.sof, expected.pixel}) begin
      errors++;
      $display("FAIL panel data at cycle %0d", cycles);
    end
    if (expected.sof) begin
      frame_output_settings = expected_settings;
    end
  endtask

  beat_t in_register;                      // the beat accepted on the last edge
  logic  in_register_valid;

  always @(negedge clk) begin
    cycles++;
    if (!rst_n) begin
      model_reset();
      expected_beats.delete();
      in_register_valid = 1'b0;
      ready_known = 1'b0;
      take_on_edge = 1'b0;
      frame_output_settings = reset_settings;
      model_recovering = 2'b11;
      drain_clear_left = (reset_clear_cycles[0] < 0) ? $urandom_range(1, 40) : reset_clear_cycles[0];
      panel_clear_left = (reset_clear_cycles[1] < 0) ? $urandom_range(1, 40) : reset_clear_cycles[1];
      drain_clearing = 1'b1;
      panel_clearing = 1'b1;
      if (reset_seen && bl_ready !== 1'b0) begin
        errors++;
        $display("FAIL bl_ready high in reset at cycle %0d", cycles);
      end
      if (reset_seen && (beat_valid || pf_wr_en || geometry_error || wb_abort)) begin
        errors++;
        $display("FAIL output active in reset at cycle %0d", cycles);
      end
      reset_seen = 1'b1;
    end else begin
      // Registered outputs of the last edge.
      check_outputs();
      if (frame_settings !== frame_output_settings) begin
        errors++;
        $display("FAIL frame_settings at cycle %0d", cycles);
      end
      if (ready_known && bl_ready !== expected_ready) begin
        errors++;
        $display("FAIL bl_ready %b expected %b at cycle %0d", bl_ready, expected_ready, cycles);
      end
      if (pf_wr_en && model_recovering[1]) begin
        errors++;
        $display("FAIL panel FIFO written during its clear after reset at cycle %0d", cycles);
      end
      if (model_recovering != 2'b00) begin
        recovery_cycles++;
      end

      // New inputs for the next edge.
      if (take_on_edge) begin
        pending_valid = 1'b0;
        takes_seen++;
      end else if (!pending_valid && $urandom_range(0, 99) < pending_percent) begin
        pending_valid = 1'b1;
        pending_settings = random_settings();
      end
      pf_room = ($urandom_range(0, 99) < room_percent);
      wb_room = ($urandom_range(0, 99) < room_percent);
      if (drain_clear_left > 0) begin
        drain_clear_left--;
      end else if ($urandom_range(0, 99) < clear_percent) begin
        drain_clear_left = $urandom_range(1, 30);
      end
      if (panel_clear_left > 0) begin
        panel_clear_left--;
      end else if ($urandom_range(0, 99) < clear_percent) begin
        panel_clear_left = $urandom_range(1, 30);
      end
      drain_clearing = (drain_clear_left > 0);
      panel_clearing = (panel_clear_left > 0);
      if (source.size() > 0 && $urandom_range(0, 99) < valid_percent) begin
        bl_valid = 1'b1;
        bl_pixel = source[0].pixel;
        bl_sof = source[0].sof;
        bl_eol = source[0].eol;
      end else begin
        bl_valid = 1'b0;
        bl_pixel = 60'($urandom());
        bl_sof = 1'($urandom());
        bl_eol = 1'($urandom());
      end
      #1;

      // The beat in the input register meets the pending set now.
      if (in_register_valid) begin
        beat_t result;
        result = model_beat_in(in_register.pixel, in_register.sof, in_register.eol, pending_valid, pending_settings);
        if (in_register.sof) begin
          expected_settings = model_settings;
        end
        if (pending_take !== (in_register.sof && pending_valid)) begin
          errors++;
          $display("FAIL pending_take at cycle %0d", cycles);
        end
        expected_beats.push_back(result);
      end else begin
        if (pending_take) begin
          errors++;
          $display("FAIL pending_take without a frame start at cycle %0d", cycles);
        end
        expected_beats.push_back('0);
      end
      take_on_edge = pending_take;
      expected_ready = (model_recovering == 2'b00) && model_ready(model_settings, pf_room, wb_room);
      model_recovering = model_recovering & {panel_clearing, drain_clearing};
      ready_known = 1'b1;

      accepted = bl_valid && bl_ready;
      in_register_valid = accepted;
      if (accepted) begin
        in_register = '0;
        in_register.pixel = bl_pixel;
        in_register.sof = bl_sof;
        in_register.eol = bl_eol;
        void'(source.pop_front());
      end
    end
  end

  // Several frames of random settings and faults.
  task automatic traffic(int frames, int fault_percent);
    for (int frame = 0; frame < frames; frame++) begin
      int fault;
      int width16;
      int height;
      fault = ($urandom_range(0, 99) < fault_percent) ? $urandom_range(1, 4) : 0;
      width16 = $urandom_range(4, 6);
      height = $urandom_range(1, 4);
      queue_frame(width16, height, fault, $urandom_range(0, 8 * width16 * height - 1));
    end
  endtask

  // Frames whose geometry follows the settings that each will take.
  task automatic matched_frames(int frames, int fault_percent);
    for (int frame = 0; frame < frames; frame++) begin
      settings_t settings;
      int fault;
      settings = random_settings();
      #3;
      pending_settings = settings;
      pending_valid = 1'b1;
      fault = ($urandom_range(0, 99) < fault_percent) ? $urandom_range(1, 4) : 0;
      queue_frame(settings.width16, settings.height, fault, $urandom_range(0, 8 * settings.width16 * settings.height - 1));
      while (source.size() > 0) begin
        @(negedge clk);
      end
      repeat (3) @(negedge clk);
    end
  endtask

  initial begin
    settings_t waiting_set;
    reset_settings = '0;
    reset_settings.width16 = 7'd120;
    reset_settings.height = 12'd1080;
    reset_settings.pitch = 16'h001E;
    reset_settings.threshold = 12'd64;
    reset_settings.awcache = 4'd3;
    reset_settings.coeff[0] = 12'd1024;
    reset_settings.coeff[4] = 12'd1024;
    reset_settings.coeff[8] = 12'd1024;
    reset_seen = 1'b0;
    model_reset();
    repeat (4) @(negedge clk);
    #3 rst_n = 1'b1;

    // Stray beats before the first frame.
    #3 queue_frame(4, 1, 0, 0);
    source[0].sof = 1'b0;
    repeat (80) @(negedge clk);

    // One set for each frame, taken at its start, with faults.
    pending_percent = 0;
    matched_frames(200, 40);

    // Free-running sets and frames, under back-pressure and gaps.
    pending_percent = 30;
    valid_percent = 70;
    room_percent = 80;
    traffic(400, 30);
    while (source.size() > 0) begin
      @(negedge clk);
    end

    // Reset in mid-frame, then traffic again.
    traffic(20, 0);
    repeat (100) @(negedge clk);
    #3 rst_n = 1'b0;
    source.delete();
    repeat (4) @(negedge clk);
    #3 rst_n = 1'b1;
    valid_percent = 100;
    room_percent = 100;
    matched_frames(50, 20);

    // Reset with a waiting set that enables the panel and a frame at the port, while the
    // clears that the reset starts run long, first the drain link and then the panel FIFO.
    clear_percent = 0;
    pending_percent = 0;
    for (int round = 0; round < 2; round++) begin
      reset_clear_cycles = (round == 0) ? '{60, 25} : '{25, 60};
      #3 rst_n = 1'b0;
      repeat (4) @(negedge clk);
      waiting_set = random_settings();
      waiting_set.panel_enable = 1'b1;
      pending_settings = waiting_set;
      pending_valid = 1'b1;
      queue_frame(waiting_set.width16, waiting_set.height, 0, 0);
      #3 rst_n = 1'b1;
      while (source.size() > 0) begin
        @(negedge clk);
      end
      repeat (3) @(negedge clk);
    end

    repeat (5) @(negedge clk);
    $display("input: %0d beats, %0d frames done, %0d cut, %0d stray beats, %0d sets taken, %0d cycles held after resets",
             beats_checked, frames_done, frames_cut, stray_beats, sets_taken, recovery_cycles);
    if (errors == 0 && frames_done > 100 && frames_cut > 100 && takes_seen == sets_taken && recovery_cycles > 120) begin
      $display("input: PASS");
    end else begin
      $display("input: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
