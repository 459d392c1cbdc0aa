// Unit test of the pixel packer against a byte image of each frame.
module packer_tb
  import dipladenia_pkg::*;
  import reference_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   words_checked = 0;

  always #5 clk = ~clk;

  // DEVICE
  settings_t    frame_settings;
  logic         in_valid = 1'b0;
  logic [59:0]  in_pixel = '0;
  logic         in_sof = 1'b0;
  logic         in_eol = 1'b0;
  logic         in_last = 1'b0;
  logic         in_wb = 1'b0;
  logic         pk_valid;
  logic [127:0] pk_word;
  logic         pk_sof;
  logic         pk_eol;
  logic         pk_last;

  pixel_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_settings (frame_settings),
    .in_valid       (in_valid),
    .in_pixel       (in_pixel),
    .in_sof         (in_sof),
    .in_eol         (in_eol),
    .in_last        (in_last),
    .in_wb          (in_wb),
    .pk_valid       (pk_valid),
    .pk_word        (pk_word),
    .pk_sof         (pk_sof),
    .pk_eol         (pk_eol),
    .pk_last        (pk_last)
  );

  // REFERENCE MODEL
  typedef struct packed {
    logic [127:0] word;
    logic         sof;
    logic         eol;
    logic         last;
  } expected_t;

  expected_t expected [$];

  // Cuts a run of written beats into words; a tail shorter than a word is lost. Each
  // word takes its markers from the beat that fills it.
  task automatic expect_words(ref logic [7:0] bytes [$], ref int beat_ends [$], ref logic [2:0] beat_markers [$]);
    int words;
    words = bytes.size() / 16;
    for (int index = 0; index < words; index++) begin
      expected_t item;
      for (int part = 0; part < 16; part++) begin
        item.word[8 * part +: 8] = bytes[16 * index + part];
      end
      for (int beat = 0; beat < beat_ends.size(); beat++) begin
        if (beat_ends[beat] == 16 * (index + 1)) begin
          {item.sof, item.eol, item.last} = beat_markers[beat];
        end
      end
      item.sof = (index == 0) && beat_markers[0][2];
      expected.push_back(item);
    end
    bytes.delete();
    beat_ends.delete();
    beat_markers.delete();
  endtask

  // CHECKER
  always @(negedge clk) begin
    if (rst_n && pk_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL unexpected word %h", pk_word);
      end else begin
        expected_t item;
        item = expected.pop_front();
        words_checked++;
        if (pk_word !== item.word || {pk_sof, pk_eol, pk_last} !== {item.sof, item.eol, item.last}) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL word %h %b expected %h %b", pk_word, {pk_sof, pk_eol, pk_last}, item.word, {item.sof, item.eol, item.last});
          end
        end
      end
    end
  end

  // STIMULUS
  function automatic logic [59:0] random_pixel(logic [2:0] format);
    logic [59:0] pixel;
    pixel = {$urandom(), $urandom()};
    if (format == FMT_YCBCR422) begin
      pixel[49:40] = pixel[19:10];
      pixel[39:30] = pixel[9:0];
    end
    return pixel;
  endfunction

  task automatic idle_cycles(int count);
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    in_last = 1'b0;
    in_wb = 1'b0;
    in_pixel = 60'($urandom());
    repeat (count) @(negedge clk);
  endtask

  typedef enum int {
    WHOLE,                                 // every beat written
    DROPPED,                               // writeback stops at the cut, beats go on
    TRUNCATED,                             // the next frame starts at the cut
    RESUMED                                // three beats unwritten at the cut, then written again
  } cut_t;

  // Sends a frame of lines, cut as asked. The active settings move on to next_format a
  // few beats before the end, as they do at the end of the pipeline.
  task automatic send_frame(logic [2:0] format, logic [2:0] next_format, int line_beats, int lines,
                            cut_t cut, int cut_beat, int early, int gap_percent);
    logic [7:0]  bytes [$];
    int          beat_ends [$];
    logic [2:0]  beat_markers [$];
    logic [59:0] pixels [$];
    logic        written [$];
    int          total;
    int          switch_beat;
    total = line_beats * lines;
    if (cut == TRUNCATED) begin
      total = cut_beat + 1;
    end
    switch_beat = (total - early > 1) ? total - early : 1;

    // Expected words go in before the beats, because words leave while the frame is sent.
    for (int beat = 0; beat < total; beat++) begin
      logic last;
      pixels.push_back(random_pixel(format));
      case (cut)
        DROPPED: written.push_back(beat < cut_beat);
        RESUMED: written.push_back(beat < cut_beat || beat >= cut_beat + 3);
        default: written.push_back(1'b1);
      endcase
      last = (beat == line_beats * lines - 1);
      if (written[beat]) begin
        beat_bytes(format, pixels[beat], bytes);
        beat_ends.push_back(bytes.size());
        beat_markers.push_back({beat == 0, ((beat + 1) % line_beats) == 0, last});
      end else if (bytes.size() > 0) begin
        expect_words(bytes, beat_ends, beat_markers);
      end
    end
    if (bytes.size() > 0) begin
      expect_words(bytes, beat_ends, beat_markers);
    end

    for (int beat = 0; beat < total; beat++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        idle_cycles(1);
      end
      in_valid = 1'b1;
      in_pixel = pixels[beat];
      in_sof = (beat == 0);
      in_eol = ((beat + 1) % line_beats) == 0;
      in_last = (beat == line_beats * lines - 1);
      in_wb = written[beat];
      if (beat == 0) begin
        frame_settings.format = format;
      end
      if (beat == switch_beat) begin
        frame_settings.format = next_format;
      end
      @(negedge clk);
    end
    idle_cycles(0);
  endtask

  initial begin
    frame_settings = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Each format, with whole lines, and the next frame's settings arriving early.
    for (int format = 0; format < 5; format++) begin
      send_frame(3'(format), 3'(format), 32, 3, WHOLE, 0, 0, 0);
      send_frame(3'(format), 3'((format + 2) % 5), 8, 4, WHOLE, 0, 5, 20);
    end

    // Cuts inside a word, then a frame start inside a partial word of the next one.
    send_frame(FMT_ARGB8888, FMT_RGB565, 8, 2, DROPPED, 5, 0, 0);
    send_frame(FMT_RGB565, FMT_RGB565, 8, 2, DROPPED, 10, 0, 0);
    send_frame(FMT_RGB565, FMT_YCBCR422, 8, 2, TRUNCATED, 10, 2, 0);
    send_frame(FMT_YCBCR422, FMT_RGB101010, 8, 2, TRUNCATED, 2, 0, 0);
    send_frame(FMT_RGB101010, FMT_YCBCR444, 8, 2, TRUNCATED, 2, 4, 0);
    send_frame(FMT_YCBCR444, FMT_ARGB8888, 8, 2, RESUMED, 4, 0, 0);
    send_frame(FMT_ARGB8888, FMT_RGB565, 8, 2, RESUMED, 3, 0, 0);
    send_frame(FMT_RGB565, FMT_ARGB8888, 8, 2, RESUMED, 6, 0, 0);

    // Back-to-back frames of random format, size, cut and gaps.
    begin
      logic [2:0] format;
      logic [2:0] next_format;
      format = 3'($urandom_range(0, 4));
      for (int frame = 0; frame < 400; frame++) begin
        int   lines;
        int   line_beats;
        cut_t cut;
        next_format = 3'($urandom_range(0, 4));
        line_beats = 4 * $urandom_range(1, 6);
        lines = $urandom_range(1, 4);
        cut = ($urandom_range(0, 1) == 0) ? WHOLE : cut_t'($urandom_range(1, 3));
        send_frame(format, next_format, line_beats, lines, cut, $urandom_range(0, line_beats * lines - 4),
                   $urandom_range(0, 5), $urandom_range(0, 1) ? 0 : 25);
        format = next_format;
      end
    end

    idle_cycles(5);
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %0d words never came out", expected.size());
    end
    if (errors == 0 && words_checked > 1000) begin
      $display("packer: PASS (%0d words)", words_checked);
    end else begin
      $display("packer: FAIL (%0d errors, %0d words)", errors, words_checked);
    end
    $finish;
  end

endmodule
