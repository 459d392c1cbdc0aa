// Unit test of the write buffer against a byte image of every frame, with a model of the pixel pipeline and the AXI side.
module wb_buffer_tb
  import dipladenia_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  // TEST SETTINGS
  string test_name = "linear";
  int    seed = 1;
  int    latency = 6;                      // packer word latency after its last beat
  int    drain_percent = 100;              // AXI side takes a beat in this share of cycles
  int    blender_percent = 100;            // blender offers a beat in this share of cycles

  // DEVICE
  settings_t    frame_settings;
  logic         beat_valid = 1'b0;
  logic         beat_sof = 1'b0;
  logic         beat_last = 1'b0;
  logic         beat_wb = 1'b0;
  logic         wb_abort = 1'b0;
  logic         wb_room;
  logic         pk_valid = 1'b0;
  logic [127:0] pk_word = '0;
  logic         pk_sof = 1'b0;
  logic         pk_eol = 1'b0;
  logic         pk_last = 1'b0;
  logic         df_wr_en;
  logic [255:0] df_wr_data;
  logic [6:0]   df_free = 7'd64;
  logic         dd_wr_en;
  descriptor_t  dd_wr_data;
  logic         dd_full = 1'b0;
  logic         link_clear = 1'b0;
  logic         link_quiet;
  logic         frame_dropped;

  write_buffer u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .frame_settings (frame_settings),
    .beat_valid     (beat_valid),
    .beat_sof       (beat_sof),
    .beat_last      (beat_last),
    .beat_wb        (beat_wb),
    .wb_abort       (wb_abort),
    .wb_room        (wb_room),
    .pk_valid       (pk_valid),
    .pk_word        (pk_word),
    .pk_sof         (pk_sof),
    .pk_eol         (pk_eol),
    .pk_last        (pk_last),
    .df_wr_en       (df_wr_en),
    .df_wr_data     (df_wr_data),
    .df_free        (df_free),
    .dd_wr_en       (dd_wr_en),
    .dd_wr_data     (dd_wr_data),
    .dd_full        (dd_full),
    .link_clear     (link_clear),
    .link_quiet     (link_quiet),
    .frame_dropped  (frame_dropped)
  );

  // FRAMES
  // Each frame has its own 1 MB window, so a burst address names its frame.
  typedef struct {
    settings_t settings;
    bit        wb;                         // written back unless dropped
    bit        bpp16;
    int        line_beats;                 // blender beats a line
    int        beats;                      // blender beats sent
    int        cut_beat;                   // -1, or the beat that carries the abort
    bit        cut_at_next;                // the abort comes with the next frame's first beat
    int        words;                      // words the packer delivered
    int        total_beats;                // AXI beats of the whole frame
    int        written;
    bit        saw_last;
    bit        exact;                      // the kept part is known from the words delivered
    bit        may_drop;                   // starts while the complete tiles of a cut band drain
    bit        measured;
  } frame_t;

  frame_t frames [$];
  bit     written_map [int][int];          // frame, AXI beat order index

  function automatic logic [31:0] pixel_value(input int frame, input int line, input int x);
    logic [31:0] value;
    value = 32'(frame) * 32'h9E37_79B9 ^ 32'(line) * 32'h85EB_CA6B ^ 32'(x) * 32'hC2B2_AE35;
    return value ^ (value >> 15);
  endfunction

  function automatic int frame_bytes_per_line(input frame_t frame);
    return frame.settings.width16 * 16 * (frame.bpp16 ? 2 : 4);
  endfunction

  // Order index of an AXI beat in the drain order of its frame, or -1 outside the frame.
  function automatic int beat_order(input frame_t frame, input longint offset);
    int pitch_bytes;
    int line;
    int column;
    int band;
    int tile;
    int row;
    int half;
    pitch_bytes = 256 * int'(frame.settings.pitch);
    if (frame.settings.tile_order) begin
      band = int'(offset / pitch_bytes);
      column = int'(offset % pitch_bytes);
      tile = column / 256;
      row = (column % 256) / 64;
      half = (column % 64) / 32;
      if (band * 4 >= int'(frame.settings.height) || tile >= int'(frame.settings.width16)) begin
        return -1;
      end
      return ((band * int'(frame.settings.width16) + tile) * 8) + row * 2 + half;
    end
    line = int'(offset / pitch_bytes);
    column = int'(offset % pitch_bytes);
    if (line >= int'(frame.settings.height) || column >= frame_bytes_per_line(frame)) begin
      return -1;
    end
    return line * (frame_bytes_per_line(frame) / 32) + column / 32;
  endfunction

  function automatic logic [7:0] expected_byte(input int frame_index, input longint offset);
    frame_t frame;
    int pitch_bytes;
    int line;
    int column;
    int x;
    int byte_index;
    logic [31:0] value;
    frame = frames[frame_index];
    pitch_bytes = 256 * int'(frame.settings.pitch);
    if (frame.settings.tile_order) begin
      line = 4 * int'(offset / pitch_bytes) + int'(offset % 256) / 64;
      x = 16 * (int'(offset % pitch_bytes) / 256) + int'(offset % 64) / 4;
      byte_index = int'(offset % 4);
    end else begin
      line = int'(offset / pitch_bytes);
      column = int'(offset % pitch_bytes);
      x = column / (frame.bpp16 ? 2 : 4);
      byte_index = column % (frame.bpp16 ? 2 : 4);
    end
    value = pixel_value(frame_index, line, x);
    return value[8 * byte_index +: 8];
  endfunction

  // BLENDER AND PIXEL INPUT
  // The port register and the beat register of the pixel input give two cycles from the
  // handshake to the beat; bl_ready is a flop that follows wb_room with the panel off.
  typedef struct {
    int  frame;
    int  index;
    bit  sof;
    bit  last;
    bit  wb;
    bit  abort;
    int  line;
    int  x;
  } beat_t;

  beat_t offered [$];
  logic  bl_ready = 1'b0;
  logic  input_valid = 1'b0;
  beat_t input_beat;
  beat_t beat_now;
  bit    panel_live = 1'b0;
  bit    wb_on = 1'b0;
  bit    stall_blender = 1'b0;

  always_ff @(posedge clk) begin
    logic take;
    take = (offered.size() != 0) && bl_ready && !stall_blender && ($urandom_range(99) < blender_percent);
    if (!rst_n) begin
      bl_ready <= 1'b0;
    end else if (panel_live) begin
      bl_ready <= 1'b1;
    end else if (wb_on) begin
      bl_ready <= wb_room;
    end else begin
      bl_ready <= 1'b1;
    end
    input_valid <= take;
    if (take) begin
      input_beat <= offered.pop_front();
    end
    beat_valid <= input_valid;
    beat_now <= input_beat;
    if (input_valid) begin
      beat_sof <= input_beat.sof;
      beat_last <= input_beat.last;
      beat_wb <= input_beat.wb;
      wb_abort <= input_beat.abort;
      if (input_beat.sof) begin
        frame_settings <= frames[input_beat.frame].settings;
        panel_live <= frames[input_beat.frame].settings.panel_enable;
        wb_on <= frames[input_beat.frame].settings.wb_enable;
      end
    end else begin
      beat_sof <= 1'b0;
      beat_last <= 1'b0;
      beat_wb <= 1'b0;
      wb_abort <= 1'b0;
    end
  end

  // PACKER
  typedef struct {
    int           due;
    logic [127:0] word;
    bit           sof;
    bit           eol;
    bit           last;
  } word_t;

  word_t        word_line [$];
  logic [127:0] word_bits;
  int           slot = 0;
  bit           word_sof = 1'b0;

  always_ff @(posedge clk) begin
    frame_t frame;
    int     slots;
    if (beat_valid && beat_wb) begin
      frame = frames[beat_now.frame];
      slots = frame.bpp16 ? 4 : 2;
      if (beat_sof) begin
        slot = 0;
      end
      if (slot == 0) begin
        word_sof = beat_sof;
      end
      for (int pixel = 0; pixel < 2; pixel++) begin
        if (frame.bpp16) begin
          word_bits[32 * slot + 16 * pixel +: 16] = 16'(pixel_value(beat_now.frame, beat_now.line, beat_now.x + pixel));
        end else begin
          word_bits[64 * slot + 32 * pixel +: 32] = pixel_value(beat_now.frame, beat_now.line, beat_now.x + pixel);
        end
      end
      if (slot == slots - 1) begin
        word_line.push_back('{due: cycle + latency, word: word_bits, sof: word_sof,
                              eol: ((beat_now.x + 2) % (16 * int'(frame.settings.width16)) == 0),
                              last: beat_last});
        frames[beat_now.frame].words++;
        slot = 0;
      end else begin
        slot = slot + 1;
      end
    end else if (beat_valid) begin
      slot = 0;
    end
    pk_valid <= 1'b0;
    if (word_line.size() != 0 && word_line[0].due <= cycle) begin
      pk_valid <= 1'b1;
      pk_word <= word_line[0].word;
      pk_sof <= word_line[0].sof;
      pk_eol <= word_line[0].eol;
      pk_last <= word_line[0].last;
      void'(word_line.pop_front());
    end
  end

  // AXI SIDE
  // The drain FIFO and descriptor FIFO are queues; their fill levels reach the buffer a
  // cycle late, as through the pointer synchronizers.
  logic [255:0] fifo_beats [$];
  descriptor_t  fifo_descs [$];
  descriptor_t  burst;
  int           burst_beat = -1;
  int           beats_claimed = 0;
  int           beats_pushed = 0;
  int           bursts_checked = 0;
  bit           flush_axi = 1'b0;

  task automatic check_beat(input descriptor_t desc, input int beat, input logic [255:0] data);
    int     frame_index;
    longint offset;
    int     order;
    frame_index = int'(desc.addr >> 12);
    if (frame_index >= frames.size()) begin
      fail($sformatf("burst at 0x%0h names no frame", desc.addr));
      return;
    end
    offset = longint'(desc.addr[11:0]) * 256 + 32 * beat;
    order = beat_order(frames[frame_index], offset);
    if (order < 0) begin
      fail($sformatf("frame %0d: beat at offset %0d lies outside the frame", frame_index, offset));
      return;
    end
    if (written_map[frame_index].exists(order)) begin
      fail($sformatf("frame %0d: beat %0d written twice", frame_index, order));
    end
    written_map[frame_index][order] = 1'b1;
    frames[frame_index].written++;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (data[8 * byte_index +: 8] !== expected_byte(frame_index, offset + byte_index)) begin
        fail($sformatf("frame %0d: byte %0d of beat %0d is %0h, expected %0h", frame_index, byte_index,
                       order, data[8 * byte_index +: 8], expected_byte(frame_index, offset + byte_index)));
        break;
      end
    end
    if (desc.last && beat == int'(desc.len)) begin
      if (frames[frame_index].saw_last) begin
        fail($sformatf("frame %0d: two last bursts", frame_index));
      end
      frames[frame_index].saw_last = 1'b1;
      if (order != frames[frame_index].total_beats - 1) begin
        fail($sformatf("frame %0d: last burst ends at beat %0d of %0d", frame_index, order,
                       frames[frame_index].total_beats));
      end
    end
  endtask

  always_ff @(posedge clk) begin
    if (flush_axi) begin
      fifo_beats.delete();
      fifo_descs.delete();
      burst_beat <= -1;
      beats_claimed = 0;
      beats_pushed = 0;
    end else begin
      if (df_wr_en) begin
        if (fifo_beats.size() >= 64) begin
          fail("drain FIFO overflow");
        end
        fifo_beats.push_back(df_wr_data);
        beats_pushed++;
      end
      if (dd_wr_en) begin
        if (fifo_descs.size() >= 16) begin
          fail("descriptor FIFO overflow");
        end
        if (dd_wr_data.len > 4'd7 || beats_pushed - beats_claimed < int'(dd_wr_data.len) + 1) begin
          fail($sformatf("descriptor len %0d before its beats", dd_wr_data.len));
        end
        beats_claimed += int'(dd_wr_data.len) + 1;
        fifo_descs.push_back(dd_wr_data);
      end
      if (burst_beat < 0) begin
        if (fifo_descs.size() != 0 && !link_clear) begin
          burst <= fifo_descs.pop_front();
          burst_beat <= 0;
        end
      end else if (fifo_beats.size() != 0 && $urandom_range(99) < drain_percent) begin
        check_beat(burst, burst_beat, fifo_beats.pop_front());
        bursts_checked += (burst_beat == int'(burst.len)) ? 1 : 0;
        burst_beat <= (burst_beat == int'(burst.len)) ? -1 : burst_beat + 1;
        beats_claimed--;
        beats_pushed--;
      end
    end
    df_free <= 7'(64 - fifo_beats.size());
    dd_full <= (fifo_descs.size() >= 15);
  end

  // FRAME GENERATOR
  int frames_written_back = 0;

  task automatic add_frame(input bit tile, input logic [2:0] format, input int width16, input int height,
                           input bit panel, input bit wb, input int threshold, input int cut_beat,
                           input bit cut_at_next);
    frame_t frame;
    int     index;
    int     line_bytes;
    index = frames.size();
    frame.settings = '0;
    frame.settings.wb_enable = wb;
    frame.settings.panel_enable = panel;
    frame.settings.tile_order = tile;
    frame.settings.format = format;
    frame.settings.width16 = 7'(width16);
    frame.settings.height = 12'(height);
    frame.settings.base = 32'(index) << 12;
    frame.bpp16 = (format == FMT_RGB565) || (format == FMT_YCBCR422);
    line_bytes = width16 * 16 * (frame.bpp16 ? 2 : 4);
    frame.settings.pitch = tile ? 16'(width16) : 16'((line_bytes + 255) / 256 + $urandom_range(0, 1));
    frame.settings.threshold = 12'(threshold);
    frame.settings.awcache = 4'(index);
    frame.settings.awprot = 3'(index);
    frame.settings.awqos = 4'(index + 1);
    frame.wb = wb && !(tile && (frame.bpp16 || (height % 4) != 0));
    frame.line_beats = 8 * width16;
    frame.beats = (cut_beat >= 0) ? cut_beat + (cut_at_next ? 0 : 1) : frame.line_beats * height;
    frame.cut_beat = cut_beat;
    frame.cut_at_next = cut_at_next;
    frame.words = 0;
    frame.total_beats = line_bytes * height / 32;
    frame.written = 0;
    frame.saw_last = 1'b0;
    frame.exact = (cut_beat >= 0) && !panel;
    frame.may_drop = 1'b0;
    frame.measured = 1'b0;
    frames.push_back(frame);
    for (int beat = 0; beat < frame.beats; beat++) begin
      beat_t entry;
      entry.frame = index;
      entry.index = beat;
      entry.sof = (beat == 0);
      entry.last = (cut_beat < 0) && (beat == frame.beats - 1);
      entry.abort = 1'b0;
      entry.wb = frame.wb;
      entry.line = beat / frame.line_beats;
      entry.x = 2 * (beat % frame.line_beats);
      if (beat == cut_beat && !cut_at_next) begin
        entry.wb = 1'b0;
        entry.abort = frame.wb;
      end
      if (beat == 0 && index > 0 && frames[index - 1].cut_at_next && frames[index - 1].wb) begin
        entry.abort = 1'b1;
      end
      offered.push_back(entry);
    end
  endtask

  // CHECKS AFTER THE RUN
  int expected_drops = 0;
  int seen_drops = 0;

  always_ff @(posedge clk) begin
    if (frame_dropped) begin
      seen_drops++;
    end
  end

  // Words of a cut frame that make whole segments (linear) or whole tiles (tile order).
  function automatic int kept_beats(input frame_t frame);
    int line_words;
    int lines;
    int left;
    int band_words;
    int bands;
    int tiles;
    if (frame.settings.tile_order) begin
      tiles = int'(frame.settings.width16);
      band_words = 16 * tiles;
      bands = frame.words / band_words;
      left = frame.words % band_words - 12 * tiles;
      return 8 * (bands * tiles + ((left > 0) ? left / 4 : 0));
    end
    line_words = int'(frame.settings.width16) * (frame.bpp16 ? 2 : 4);
    lines = frame.words / line_words;
    left = frame.words % line_words;
    return (lines * line_words + 4 * (left / 4)) / 2;
  endfunction

  task automatic check_frames(input bit all_whole);
    for (int index = 0; index < frames.size(); index++) begin
      frame_t frame;
      int     count;
      bit     whole;
      frame = frames[index];
      count = 0;
      while (count < frame.total_beats && written_map[index].exists(count)) begin
        count++;
      end
      if (count != frame.written) begin
        fail($sformatf("frame %0d: %0d beats written but only %0d in order", index, frame.written, count));
      end
      whole = frame.wb && frame.cut_beat < 0 && frame.written == frame.total_beats && frame.saw_last;
      if (frame.wb && whole) begin
        frames_written_back++;
      end
      if (frame.settings.wb_enable && !whole) begin
        expected_drops++;
      end
      if (!frame.wb && frame.written != 0) begin
        fail($sformatf("frame %0d: written without writeback", index));
      end
      if (frame.saw_last && !whole) begin
        fail($sformatf("frame %0d: last burst on an incomplete frame", index));
      end
      if (all_whole && frame.wb && frame.cut_beat < 0 && !frame.may_drop && !whole) begin
        fail($sformatf("frame %0d: %0d of %0d beats, last %0d", index, frame.written, frame.total_beats,
                       frame.saw_last));
      end
      if (frame.wb && frame.exact && !frame.may_drop && frame.written != kept_beats(frame)) begin
        fail($sformatf("frame %0d: cut frame wrote %0d beats, whole segments give %0d", index, frame.written,
                       kept_beats(frame)));
      end
      if (frame.wb && !frame.settings.tile_order && (frame.written % (frame_bytes_per_line(frame) / 32)) % 2 != 0) begin
        fail($sformatf("frame %0d: stops inside a segment", index));
      end
      if (frame.wb && frame.settings.tile_order && frame.written % 8 != 0) begin
        fail($sformatf("frame %0d: stops inside a tile", index));
      end
    end
  endtask

  // RATE
  // Beats taken against cycles while the blender offers a beat of a measured frame.
  bit measure = 1'b0;
  int rate_beats = 0;
  int rate_cycles = 0;

  always_ff @(posedge clk) begin
    if (offered.size() != 0 && frames[offered[0].frame].measured) begin
      rate_cycles <= rate_cycles + 1;
      rate_beats <= rate_beats + ((bl_ready && !stall_blender) ? 1 : 0);
    end
  end

  // TRACE
  bit trace = 1'b0;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_sof && u_dut.u_admission.cut_pending) begin
      frames[beat_now.frame].may_drop = 1'b1;
    end
    if (trace && offered.size() != 0 && frames[offered[0].frame].measured && !bl_ready) begin
      $display("%0d: held, frame %0d beat %0d, free %0d frames %0d pending %0d writing %0d", cycle, offered[0].frame,
               offered[0].index, u_dut.u_admission.u_occupancy.free, u_dut.u_admission.frame_count,
               u_dut.u_admission.restart_pending, u_dut.u_admission.writing);
    end
    if (trace && beat_valid && beat_sof) begin
      $display("%0d: frame %0d start wb %0d accept %0d restart %0d empty %0d cut_pending %0d frames %0d free %0d",
               cycle, beat_now.frame, beat_wb, u_dut.u_admission.accept, u_dut.u_admission.restart,
               u_dut.u_admission.buffer_empty, u_dut.u_admission.cut_pending, u_dut.u_admission.frame_count,
               u_dut.u_admission.u_occupancy.free);
    end
    if (trace && u_dut.u_admission.cut) begin
      $display("%0d: frame %0d cut", cycle, beat_now.frame);
    end
    if (trace && u_dut.u_writer.end_push) begin
      $display("%0d: frame end at %0h complete %0d", cycle, u_dut.u_writer.end_position, u_dut.u_writer.end_complete);
    end
    if (trace && u_dut.u_drain.start) begin
      $display("%0d: drain starts a frame, restart %0d", cycle, u_dut.u_drain.frame_restart);
    end
    if (trace && u_dut.u_drain.end_pop) begin
      $display("%0d: drain ends a frame", cycle);
    end
  end

  // KNOWN OUTPUTS
  always_ff @(posedge clk) begin
    if (rst_n && $isunknown({wb_room, df_wr_en, dd_wr_en, frame_dropped, link_quiet})) begin
      fail("a control output is unknown");
    end
  end

  // BUFFER INVARIANTS
  // With the panel off no frame finds the buffer full, and the count never passes its range.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.u_admission.no_room && !panel_live) begin
        fail("no free word with the panel off");
      end
      if (u_dut.u_admission.u_occupancy.free > 12'd2048) begin
        fail($sformatf("free count %0d out of range", u_dut.u_admission.u_occupancy.free));
      end
    end
  end

  task automatic wait_idle(input int limit);
    int quiet_cycles;
    quiet_cycles = 0;
    for (int count = 0; count < limit && quiet_cycles < 200; count++) begin
      @(posedge clk);
      if (offered.size() == 0 && word_line.size() == 0 && fifo_descs.size() == 0 && burst_beat < 0
          && !input_valid && !beat_valid && !pk_valid && !df_wr_en && !dd_wr_en) begin
        quiet_cycles++;
      end else begin
        quiet_cycles = 0;
      end
    end
    if (quiet_cycles < 200) begin
      fail("traffic did not drain");
    end
  endtask

  task automatic check_full_count();
    int full;
    full = u_dut.u_admission.layout_tile ? 16 * int'(u_dut.u_admission.layout_tiles) : 2048;
    if (u_dut.u_admission.layout_valid && int'(u_dut.u_admission.u_occupancy.free) != full) begin
      fail($sformatf("idle free count %0d, full space %0d", u_dut.u_admission.u_occupancy.free, full));
    end
  endtask

  // CLEAR
  task automatic clear_link(input int hold);
    // The AXI side issues nothing new during the clear and finishes the burst it has begun.
    link_clear = 1'b1;
    while (!link_quiet || burst_beat >= 0) begin
      @(posedge clk);
    end
    flush_axi = 1'b1;
    @(posedge clk);
    flush_axi = 1'b0;
    repeat (hold) @(posedge clk);
    link_clear = 1'b0;
  endtask

  // SCENARIOS
  function automatic logic [2:0] random_format(input bit wide_only);
    int choice;
    choice = $urandom_range(0, wide_only ? 2 : 4);
    case (choice)
      0: return FMT_ARGB8888;
      1: return FMT_RGB101010;
      2: return FMT_YCBCR444;
      3: return FMT_RGB565;
      default: return FMT_YCBCR422;
    endcase
  endfunction

  function automatic int random_width16();
    int choice;
    choice = $urandom_range(0, 5);
    case (choice)
      0: return 4;
      1: return 5;
      2: return 120;
      3: return $urandom_range(4, 120);
      default: return $urandom_range(4, 12);
    endcase
  endfunction

  initial begin
    bit all_whole;
    bit check_drops;
    int frame_count;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", latency));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    frame_settings = '0;
    all_whole = 1'b1;
    check_drops = 1'b1;
    link_clear = (test_name == "own_reset");
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    case (test_name)
      "linear": begin
        // Back-to-back linear frames at 32 and 16 bits a pixel, widths from 64 to 1,920.
        drain_percent = 60;
        for (int frame = 0; frame < 16; frame++) begin
          add_frame(1'b0, random_format(1'b0), random_width16(), $urandom_range(1, 4), 1'b0, 1'b1,
                    $urandom_range(1, 2048), -1, 1'b0);
        end
      end
      "tile": begin
        // Tile order at 64 and 1,920 pixels over several bands, with and without a width change.
        drain_percent = 50;
        for (int frame = 0; frame < 3; frame++) begin
          add_frame(1'b1, FMT_ARGB8888, 4, 12, 1'b0, 1'b1, 64, -1, 1'b0);
        end
        for (int frame = 0; frame < 2; frame++) begin
          add_frame(1'b1, FMT_RGB101010, 120, 8, 1'b0, 1'b1, 4095, -1, 1'b0);
        end
        add_frame(1'b1, FMT_ARGB8888, 4, 16, 1'b0, 1'b1, 1, -1, 1'b0);
        add_frame(1'b1, FMT_ARGB8888, $urandom_range(5, 40), 8, 1'b0, 1'b1, $urandom_range(1, 300), -1, 1'b0);
        add_frame(1'b0, FMT_ARGB8888, 120, 2, 1'b0, 1'b1, 64, -1, 1'b0);
        add_frame(1'b1, FMT_YCBCR444, 120, 4, 1'b0, 1'b1, 64, -1, 1'b0);
      end
      "rate": begin
        // Full blender rate with the AXI side at 800 MHz against 1.06 GHz: the buffer must
        // take a beat every cycle in both orders and at both pixel sizes. A frame of a new
        // layout waits for the buffer to empty, so the first frame of each layout is not measured.
        drain_percent = 75;
        measure = 1'b1;
        for (int group = 0; group < 5; group++) begin
          for (int frame = 0; frame < 3; frame++) begin
            case (group)
              0: add_frame(1'b0, FMT_ARGB8888, 120, 8, 1'b0, 1'b1, 64, -1, 1'b0);
              1: add_frame(1'b1, FMT_ARGB8888, 120, 8, 1'b0, 1'b1, 64, -1, 1'b0);
              2: add_frame(1'b1, FMT_ARGB8888, 4, 32, 1'b0, 1'b1, 3, -1, 1'b0);
              3: add_frame(1'b0, FMT_YCBCR422, 120, 8, 1'b0, 1'b1, 64, -1, 1'b0);
              default: add_frame(1'b0, FMT_ARGB8888, 4, 32, 1'b0, 1'b1, 64, -1, 1'b0);
            endcase
            frames[frames.size() - 1].measured = (frame != 0);
          end
        end
      end
      "slow": begin
        // A blender with gaps and a fast AXI side: the drain waits on the writer for every tile.
        drain_percent = 100;
        blender_percent = 30;
        add_frame(1'b1, FMT_ARGB8888, 4, 12, 1'b0, 1'b1, 64, -1, 1'b0);
        add_frame(1'b1, FMT_ARGB8888, 4, 8, 1'b1, 1'b1, 64, -1, 1'b0);
        add_frame(1'b1, FMT_ARGB8888, 120, 4, 1'b0, 1'b1, 64, -1, 1'b0);
        add_frame(1'b0, FMT_RGB565, 5, 3, 1'b0, 1'b1, 64, -1, 1'b0);
        add_frame(1'b0, FMT_ARGB8888, 120, 2, 1'b0, 1'b1, 64, -1, 1'b0);
      end
      "threshold": begin
        // The smallest thresholds with a slow AXI side: the skid beats always find a word.
        drain_percent = 6;
        for (int frame = 0; frame < 12; frame++) begin
          bit tile;
          tile = (frame >= 6);
          add_frame(tile, (!tile && frame % 2 == 1) ? FMT_RGB565 : FMT_ARGB8888, tile ? 4 + 8 * (frame % 2) : 24, 8,
                    1'b0, 1'b1, (frame % 3 == 2) ? 4095 : 1 + frame % 3, -1, 1'b0);
        end
      end
      "leak": begin
        // Repeated drops of one layout in both cut styles and with the panel live; the idle
        // buffer must then count its full space again.
        drain_percent = 25;
        all_whole = 1'b0;
        for (int frame = 0; frame < 24; frame++) begin
          bit panel;
          panel = (frame % 3 == 0);
          add_frame(1'b0, FMT_ARGB8888, 10, 4, panel, 1'b1, 64,
                    (frame % 2 == 0) ? $urandom_range(1, 319) : -1, frame % 4 == 2);
        end
        add_frame(1'b0, FMT_ARGB8888, 10, 4, 1'b0, 1'b1, 64, -1, 1'b0);
      end
      "stall": begin
        // A slow AXI side fills the buffer: the blender is held and nothing is dropped.
        drain_percent = 8;
        for (int frame = 0; frame < 6; frame++) begin
          add_frame(frame % 2 == 1, FMT_ARGB8888, frame % 3 == 0 ? 120 : 8, 8, 1'b0, 1'b1,
                    $urandom_range(1, 2048), -1, 1'b0);
        end
      end
      "short": begin
        // Frames of one 64-pixel line fill the frame queue; the blender is held, none is lost.
        drain_percent = 20;
        for (int frame = 0; frame < 24; frame++) begin
          add_frame(1'b0, random_format(1'b0), 4, 1, 1'b0, 1'b1, 64, -1, 1'b0);
        end
        add_frame(1'b1, FMT_ARGB8888, 4, 4, 1'b0, 1'b1, 64, -1, 1'b0);
        add_frame(1'b1, FMT_ARGB8888, 4, 4, 1'b0, 1'b1, 64, -1, 1'b0);
      end
      "cut": begin
        // Geometry cuts with the panel off: exactly the whole segments or tiles are written.
        drain_percent = 70;
        for (int frame = 0; frame < 14; frame++) begin
          bit tile;
          int width16;
          int height;
          tile = (frame % 2 == 1);
          width16 = tile ? ((frame % 4 == 1) ? 4 : 120) : random_width16();
          height = tile ? 8 : 3;
          if (frame % 3 == 2) begin
            add_frame(tile, tile ? FMT_ARGB8888 : random_format(1'b0), width16, height, 1'b0, 1'b1, 64, -1, 1'b0);
          end else begin
            add_frame(tile, tile ? FMT_ARGB8888 : random_format(1'b0), width16, height, 1'b0, 1'b1, 64,
                      $urandom_range(1, 8 * width16 * height - 1), frame % 4 == 0);
          end
        end
        add_frame(1'b0, FMT_ARGB8888, 8, 2, 1'b0, 1'b1, 64, -1, 1'b0);
        wait_idle(100000);
        // A tile frame cut exactly at a band end, and frames cut at their first beats.
        add_frame(1'b1, FMT_ARGB8888, 6, 12, 1'b0, 1'b1, 64, 8 * 6 * 4, 1'b0);
        wait_idle(100000);
        add_frame(1'b1, FMT_ARGB8888, 6, 12, 1'b0, 1'b1, 64, 8 * 6 * 8, 1'b1);
        add_frame(1'b1, FMT_ARGB8888, 6, 8, 1'b0, 1'b1, 64, 1, 1'b0);
        wait_idle(100000);
        add_frame(1'b0, FMT_RGB565, 5, 2, 1'b0, 1'b1, 64, 1, 1'b1);
        add_frame(1'b0, FMT_RGB565, 5, 2, 1'b0, 1'b1, 64, 41, 1'b0);
        add_frame(1'b0, FMT_RGB565, 5, 2, 1'b0, 1'b1, 64, -1, 1'b0);
        wait_idle(100000);
        // A tile frame that waits for the buffer to empty is cut at its second beat; the
        // frames behind it must wait too, not pile up behind the pending restart.
        drain_percent = 10;
        add_frame(1'b0, FMT_ARGB8888, 120, 2, 1'b0, 1'b1, 64, -1, 1'b0);
        add_frame(1'b1, FMT_ARGB8888, 4, 8, 1'b0, 1'b1, 64, 1, 1'b0);
        add_frame(1'b0, FMT_ARGB8888, 40, 3, 1'b0, 1'b1, 64, -1, 1'b0);
        add_frame(1'b0, FMT_ARGB8888, 40, 3, 1'b0, 1'b1, 64, -1, 1'b0);
      end
      "live": begin
        // Panel live with a slow AXI side: frames are dropped, never held, and those written are whole.
        drain_percent = 5;
        all_whole = 1'b0;
        for (int frame = 0; frame < 12; frame++) begin
          bit tile;
          tile = (frame % 3 == 2);
          add_frame(tile, FMT_ARGB8888, tile ? 4 : random_width16(), tile ? 8 : 4, 1'b1, 1'b1, 64,
                    (frame % 5 == 4) ? 40 : -1, 1'b0);
        end
        // Short frames with the panel live find the frame queue full and are dropped.
        for (int frame = 0; frame < 12; frame++) begin
          add_frame(1'b0, FMT_ARGB8888, 4, 1, 1'b1, 1'b1, 64, -1, 1'b0);
        end
      end
      "layout": begin
        // Width, order and format changes with the panel off (held) and live (dropped while busy).
        drain_percent = 30;
        all_whole = 1'b0;
        for (int frame = 0; frame < 16; frame++) begin
          bit tile;
          bit panel;
          tile = ($urandom_range(0, 2) == 0);
          panel = ($urandom_range(0, 3) == 0);
          add_frame(tile, tile ? random_format(1'b1) : random_format(1'b0), tile ? $urandom_range(4, 10) * 4 : random_width16(),
                    tile ? 4 * $urandom_range(1, 3) : $urandom_range(1, 3), panel, 1'b1,
                    $urandom_range(1, 2048), -1, 1'b0);
        end
        add_frame(1'b1, FMT_RGB565, 4, 4, 1'b0, 1'b1, 64, -1, 1'b0);
        add_frame(1'b1, FMT_ARGB8888, 4, 6, 1'b0, 1'b1, 64, -1, 1'b0);
        add_frame(1'b0, FMT_ARGB8888, 4, 2, 1'b0, 1'b0, 64, -1, 1'b0);
        add_frame(1'b0, FMT_ARGB8888, 4, 2, 1'b0, 1'b1, 64, -1, 1'b0);
      end
      "own_reset": begin
        // After a reset of this side the link stays down until the AXI side has finished its
        // bursts. Frames that start meanwhile are taken and written once the link is up.
        drain_percent = 60;
        add_frame(1'b0, FMT_ARGB8888, 16, 3, 1'b1, 1'b1, 64, -1, 1'b0);
        add_frame(1'b0, FMT_ARGB8888, 16, 3, 1'b0, 1'b1, 64, -1, 1'b0);
        add_frame(1'b1, FMT_ARGB8888, 4, 4, 1'b0, 1'b1, 64, -1, 1'b0);
        repeat (1500) @(posedge clk);
        if (!link_quiet) begin
          fail("no quiet answer after a reset of this side");
        end
        if (bursts_checked != 0 || fifo_beats.size() != 0) begin
          fail("the drain wrote while the link was down");
        end
        link_clear = 1'b0;
      end
      "clear": begin
        // Clears in mid-traffic, as after a reset of the AXI side, then whole frames again.
        drain_percent = 40;
        all_whole = 1'b0;
        check_drops = 1'b0;
        for (int round = 0; round < 4; round++) begin
          for (int frame = 0; frame < 3; frame++) begin
            add_frame(round % 2 == 1, FMT_ARGB8888, round % 2 == 1 ? 4 : 20, 8, 1'b0, 1'b1, 64, -1, 1'b0);
          end
          repeat ($urandom_range(100, 1500)) @(posedge clk);
          clear_link($urandom_range(0, 30));
          wait_idle(100000);
          check_full_count();
        end
        frame_count = frames.size();
        add_frame(1'b0, FMT_ARGB8888, 20, 4, 1'b0, 1'b1, 64, -1, 1'b0);
        add_frame(1'b1, FMT_ARGB8888, 4, 8, 1'b0, 1'b1, 64, -1, 1'b0);
        wait_idle(100000);
        for (int index = frame_count; index < frames.size(); index++) begin
          if (frames[index].written != frames[index].total_beats || !frames[index].saw_last) begin
            fail($sformatf("frame %0d after the clears is not whole", index));
          end
        end
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    wait_idle(400000);
    check_full_count();
    check_frames(all_whole);
    if (measure) begin
      $display("wb_buffer %s: %0d beats in %0d cycles, %0.4f a cycle", test_name, rate_beats, rate_cycles,
               real'(rate_beats) / real'(rate_cycles));
      if (real'(rate_beats) / real'(rate_cycles) < 0.999) begin
        fail("the buffer does not keep up with the blender");
      end
    end
    if (check_drops && seen_drops != expected_drops) begin
      fail($sformatf("%0d dropped-frame pulses, %0d frames not written whole", seen_drops, expected_drops));
    end
    if (errors == 0 && bursts_checked > 0) begin
      $display("wb_buffer %s: PASS (%0d frames, %0d whole, %0d bursts, %0d drops)", test_name, frames.size(),
               frames_written_back, bursts_checked, seen_drops);
    end else begin
      $display("wb_buffer %s: FAIL (%0d errors, %0d bursts)", test_name, errors, bursts_checked);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("wb_buffer %s: FAIL (watchdog)", test_name);
    $finish;
  end

endmodule
