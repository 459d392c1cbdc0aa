// Pixel path from the blender port to packed words, with the latency of each word.
module chain_tb
  import dipladenia_pkg::*;
  import reference_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICES
  logic         bl_valid = 1'b0;
  logic         bl_ready;
  logic [59:0]  bl_pixel = '0;
  logic         bl_sof = 1'b0;
  logic         bl_eol = 1'b0;
  logic         pending_valid = 1'b0;
  settings_t    pending_settings = '0;
  logic         pending_take;
  settings_t    frame_settings;
  logic         beat_valid;
  logic [59:0]  beat_pixel;
  logic         beat_sof;
  logic         beat_eol;
  logic         beat_last;
  logic         beat_wb;
  logic         wb_abort;
  logic         pf_wr_en;
  logic [63:0]  pf_wr_data;
  logic         geometry_error;

  logic         converted_valid;
  logic [59:0]  converted_pixel;
  logic         converted_sof;
  logic         converted_eol;
  logic         converted_last;
  logic         converted_wb;
  logic         decimated_valid;
  logic [59:0]  decimated_pixel;
  logic         decimated_sof;
  logic         decimated_eol;
  logic         decimated_last;
  logic         decimated_wb;

  logic         pk_valid;
  logic [127:0] pk_word;
  logic         pk_sof;
  logic         pk_eol;
  logic         pk_last;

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
    .wb_room          (1'b1),
    .pf_wr_en         (pf_wr_en),
    .pf_wr_data       (pf_wr_data),
    .pf_room          (1'b1),
    .drain_clearing   (1'b0),
    .panel_clearing   (1'b0),
    .geometry_error   (geometry_error)
  );

  color_converter u_converter (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_settings (frame_settings),
    .in_valid       (beat_valid),
    .in_pixel       (beat_pixel),
    .in_sof         (beat_sof),
    .in_eol         (beat_eol),
    .in_last        (beat_last),
    .in_wb          (beat_wb),
    .out_valid      (converted_valid),
    .out_pixel      (converted_pixel),
    .out_sof        (converted_sof),
    .out_eol        (converted_eol),
    .out_last       (converted_last),
    .out_wb         (converted_wb)
  );

  chroma_decimator u_decimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_settings (frame_settings),
    .in_valid       (converted_valid),
    .in_pixel       (converted_pixel),
    .in_sof         (converted_sof),
    .in_eol         (converted_eol),
    .in_last        (converted_last),
    .in_wb          (converted_wb),
    .out_valid      (decimated_valid),
    .out_pixel      (decimated_pixel),
    .out_sof        (decimated_sof),
    .out_eol        (decimated_eol),
    .out_last       (decimated_last),
    .out_wb         (decimated_wb)
  );

  pixel_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_settings (frame_settings),
    .in_valid       (decimated_valid),
    .in_pixel       (decimated_pixel),
    .in_sof         (decimated_sof),
    .in_eol         (decimated_eol),
    .in_last        (decimated_last),
    .in_wb          (decimated_wb),
    .pk_valid       (pk_valid),
    .pk_word        (pk_word),
    .pk_sof         (pk_sof),
    .pk_eol         (pk_eol),
    .pk_last        (pk_last)
  );

  // EXPECTED WORDS
  typedef struct packed {
    logic [127:0] word;
    logic         sof;
    logic         eol;
    logic         last;
    int           beat;                    // index of the beat that fills the word
  } expected_t;

  expected_t expected [$];
  int        accept_cycle [int];
  int        beats_accepted = 0;
  int        words_checked = 0;
  int        latency_min = 1000;
  int        latency_max = 0;

  function automatic settings_t random_settings();
    settings_t settings;
    settings = '0;
    settings.wb_enable = ($urandom_range(0, 3) != 0);
    settings.panel_enable = 1'($urandom());
    settings.convert_enable = ($urandom_range(0, 3) != 0);
    settings.format = 3'($urandom_range(0, 4));
    settings.width16 = 7'($urandom_range(4, 5));
    settings.height = 12'($urandom_range(1, 3));
    for (int index = 0; index < 9; index++) begin
      settings.coeff[index] = random_coefficient();
    end
    for (int row = 0; row < 3; row++) begin
      settings.offset[row] = random_offset();
    end
    return settings;
  endfunction

  // One whole frame at full rate, with its settings pending as its first beat arrives.
  task automatic send_frame(settings_t settings);
    logic [7:0]  bytes [$];
    logic [59:0] pixels [$];
    int          line_beats;
    int          line_bytes;
    int          total;
    int          first_beat;
    line_beats = 8 * settings.width16;
    total = line_beats * settings.height;
    line_bytes = line_beats * ((settings.format == FMT_RGB565 || settings.format == FMT_YCBCR422) ? 4 : 8);
    first_beat = beats_accepted;
    for (int beat = 0; beat < total; beat++) begin
      pixels.push_back({$urandom(), $urandom()});
      beat_bytes(settings.format, convert_beat(settings, pixels[beat]), bytes);
    end
    if (!settings.wb_enable) begin
      bytes.delete();
    end
    for (int index = 0; index < bytes.size() / 16; index++) begin
      expected_t item;
      for (int part = 0; part < 16; part++) begin
        item.word[8 * part +: 8] = bytes[16 * index + part];
      end
      item.sof = (index == 0);
      item.eol = (16 * (index + 1)) % line_bytes == 0;
      item.last = (index == bytes.size() / 16 - 1);
      item.beat = first_beat + (16 * (index + 1)) / (line_bytes / line_beats) - 1;
      expected.push_back(item);
    end

    // Inputs change after a falling edge and ready is read before the rising one.
    pending_settings = settings;
    pending_valid = 1'b1;
    for (int beat = 0; beat < total; beat++) begin
      logic ready_now;
      logic take_now;
      bl_valid = 1'b1;
      bl_pixel = pixels[beat];
      bl_sof = (beat == 0);
      bl_eol = ((beat + 1) % line_beats) == 0;
      do begin
        #1;
        ready_now = bl_ready;
        take_now = pending_take;
        @(negedge clk);
        if (take_now) begin
          pending_valid = 1'b0;
        end
      end while (!ready_now);
      accept_cycle[beats_accepted] = cycle;
      beats_accepted++;
    end
    bl_valid = 1'b0;
  endtask

  // CHECKER
  always @(negedge clk) begin
    if (rst_n && pk_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL unexpected word");
      end else begin
        expected_t item;
        int        latency;
        item = expected.pop_front();
        words_checked++;
        if (pk_word !== item.word || {pk_sof, pk_eol, pk_last} !== {item.sof, item.eol, item.last}) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL word %h %b expected %h %b", pk_word, {pk_sof, pk_eol, pk_last}, item.word, {item.sof, item.eol, item.last});
          end
        end
        latency = cycle - accept_cycle[item.beat];
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
      end
    end
    if (rst_n && (geometry_error || wb_abort)) begin
      errors++;
      $display("FAIL geometry error on a correct frame");
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int frame = 0; frame < 300; frame++) begin
      send_frame(random_settings());
    end
    repeat (20) @(negedge clk);

    // Latency counts clock edges from the edge that accepts a beat to the edge that
    // loads the word it completes.
    $display("chain: %0d words, latency from accept to word %0d to %0d edges", words_checked, latency_min, latency_max);
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %0d words never came out", expected.size());
    end
    if (errors == 0 && latency_min == latency_max) begin
      $display("chain: PASS");
    end else begin
      $display("chain: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
