// Unit test of the colour converter and chroma decimator against a reference model.
module converter_tb
  import dipladenia_pkg::*;
  import reference_pkg::*;
;

  localparam int BEATS = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   checked = 0;

  always #5 clk = ~clk;

  // DEVICES
  settings_t   frame_settings;
  logic        in_valid = 1'b0;
  logic [59:0] in_pixel = '0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_last = 1'b0;
  logic        in_wb = 1'b0;

  logic        mid_valid;
  logic [59:0] mid_pixel;
  logic        mid_sof;
  logic        mid_eol;
  logic        mid_last;
  logic        mid_wb;

  logic        out_valid;
  logic [59:0] out_pixel;
  logic        out_sof;
  logic        out_eol;
  logic        out_last;
  logic        out_wb;

  color_converter u_converter (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_settings (frame_settings),
    .in_valid       (in_valid),
    .in_pixel       (in_pixel),
    .in_sof         (in_sof),
    .in_eol         (in_eol),
    .in_last        (in_last),
    .in_wb          (in_wb),
    .out_valid      (mid_valid),
    .out_pixel      (mid_pixel),
    .out_sof        (mid_sof),
    .out_eol        (mid_eol),
    .out_last       (mid_last),
    .out_wb         (mid_wb)
  );

  chroma_decimator u_decimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_settings (frame_settings),
    .in_valid       (mid_valid),
    .in_pixel       (mid_pixel),
    .in_sof         (mid_sof),
    .in_eol         (mid_eol),
    .in_last        (mid_last),
    .in_wb          (mid_wb),
    .out_valid      (out_valid),
    .out_pixel      (out_pixel),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .out_last       (out_last),
    .out_wb         (out_wb)
  );

  // STIMULUS
  function automatic logic [9:0] random_channel();
    case ($urandom_range(0, 4))
      0: return 10'd0;
      1: return 10'd1023;
      default: return 10'($urandom());
    endcase
  endfunction

  function automatic settings_t random_settings();
    settings_t settings;
    settings = '0;
    settings.convert_enable = ($urandom_range(0, 3) != 0);
    settings.format = 3'($urandom_range(0, 4));
    for (int index = 0; index < 9; index++) begin
      settings.coeff[index] = random_coefficient();
    end
    for (int row = 0; row < 3; row++) begin
      settings.offset[row] = random_offset();
    end
    return settings;
  endfunction

  // A BT.601-like matrix in S1.10, with negative terms and offsets of 64 and 512.
  function automatic settings_t ycbcr_settings(logic [2:0] format);
    settings_t settings;
    settings = '0;
    settings.convert_enable = 1'b1;
    settings.format = format;
    settings.coeff[0] = 12'd263;
    settings.coeff[1] = 12'd516;
    settings.coeff[2] = 12'd100;
    settings.coeff[3] = 12'($signed(-152));
    settings.coeff[4] = 12'($signed(-298));
    settings.coeff[5] = 12'd450;
    settings.coeff[6] = 12'd450;
    settings.coeff[7] = 12'($signed(-377));
    settings.coeff[8] = 12'($signed(-73));
    settings.offset[0] = 12'd64;
    settings.offset[1] = 12'd512;
    settings.offset[2] = 12'd512;
    return settings;
  endfunction

  // Each beat carries its expected output; the queue keeps arrival order.
  logic [59:0] expected_pixel [$];
  logic [3:0]  expected_markers [$];
  int          latency [$];
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (expected_pixel.size() == 0) begin
        errors++;
        $display("FAIL output without input at cycle %0d", cycle);
      end else begin
        logic [59:0] pixel;
        logic [3:0]  markers;
        int          start;
        pixel = expected_pixel.pop_front();
        markers = expected_markers.pop_front();
        start = latency.pop_front();
        checked++;
        if (markers[0] && out_pixel !== pixel) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL pixel %h expected %h", out_pixel, pixel);
          end
        end
        if ({out_sof, out_eol, out_last, out_wb} !== markers) begin
          errors++;
          $display("FAIL markers %b expected %b", {out_sof, out_eol, out_last, out_wb}, markers);
        end
        if (cycle - start != 5) begin
          errors++;
          $display("FAIL latency %0d cycles", cycle - start);
        end
      end
    end
  end

  task automatic send_beat(settings_t settings, logic sof, logic [59:0] pixel);
    in_valid = 1'b1;
    in_pixel = pixel;
    in_sof = sof;
    in_eol = 1'($urandom());
    in_last = 1'($urandom());
    in_wb = 1'($urandom());
    if (sof) begin
      frame_settings = settings;
    end
    expected_pixel.push_back(convert_beat(settings, pixel));
    expected_markers.push_back({sof, in_eol, in_last, in_wb});
    latency.push_back(cycle);
    @(negedge clk);
    in_valid = 1'b0;
    in_pixel = '0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    in_last = 1'b0;
    in_wb = 1'b0;
  endtask

  task automatic run_frame(settings_t settings, int beats, int gap_percent);
    for (int beat = 0; beat < beats; beat++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        @(negedge clk);
      end
      send_beat(settings, beat == 0, {3{random_channel(), random_channel()}});
    end
  endtask

  int beats_sent = 0;

  initial begin
    frame_settings = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Bypass returns every channel value unchanged.
    begin
      settings_t bypass;
      bypass = random_settings();
      bypass.convert_enable = 1'b0;
      bypass.format = FMT_ARGB8888;
      for (int value = 0; value < 1024; value += 2) begin
        send_beat(bypass, value == 0, {10'(value), 10'(value + 1), 10'(1023 - value), 10'(value + 1), 10'(value), 10'(1023 - value)});
      end
    end

    // Fixed matrix, then its 4:2:2 form, back to back.
    run_frame(ycbcr_settings(FMT_YCBCR444), 64, 0);
    run_frame(ycbcr_settings(FMT_YCBCR422), 64, 0);
    run_frame(ycbcr_settings(FMT_YCBCR444), 5, 0);

    // Random matrices, offsets and formats, with frames as short as the pipeline allows.
    while (beats_sent < BEATS) begin
      int beats;
      beats = $urandom_range(0, 3) == 0 ? 5 : $urandom_range(5, 60);
      run_frame(random_settings(), beats, $urandom_range(0, 1) ? 0 : 30);
      beats_sent += beats;
    end

    repeat (10) @(negedge clk);
    if (expected_pixel.size() != 0) begin
      errors++;
      $display("FAIL %0d beats never came out", expected_pixel.size());
    end
    if (errors == 0 && checked > BEATS) begin
      $display("converter: PASS (%0d beats)", checked);
    end else begin
      $display("converter: FAIL (%0d errors, %0d beats)", errors, checked);
    end
    $finish;
  end

endmodule
