// Directed test of the blender ready bound on the whole block, with the panel off and the AXI side held or slow.
module ready_bound_tb;

  localparam int  BOUND = 4;                // cycles and beats allowed after the crossing beat
  localparam int  STALL_HOLD = 256;         // bl_ready low this long ends the held phase
  localparam int  STALL_LIMIT = 24000;
  localparam int  SLOW_CYCLES = 6000;
  localparam int  W_EVERY = 8;              // clk_fab cycles a W beat in the slow phase, below the 16 bpp fill rate
  localparam int  MIN_CROSSINGS = 8;

  // The interface note gives no cycle at which a return reaches the free count. The model counts each
  // return LOOKAHEAD cycles before the strobe shows it, so that its count is never below the block's
  // and every crossing it finds is one that the block has reached too.
  localparam int  LOOKAHEAD = 2;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %s", what);
    end
  endtask

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_cfg = 1'b0;

  initial forever begin #0.417ns clk_core = 1'b1; #0.416ns clk_core = 1'b0; end
  initial forever begin #0.625ns clk_fab = 1'b1;  #0.625ns clk_fab = 1'b0; end
  initial forever begin #1.667ns clk_pix = 1'b1;  #1.666ns clk_pix = 1'b0; end
  initial forever begin #2.5ns clk_cfg = 1'b1;    #2.5ns clk_cfg = 1'b0; end

  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // DEVICE
  logic         bl_valid = 1'b0;
  logic         bl_ready;
  logic [59:0]  bl_pixel = '0;
  logic         bl_sof = 1'b0;
  logic         bl_eol = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         pn_valid;
  logic [59:0]  pn_pixel;
  logic         pn_sof;
  logic         pn_eol;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         cfg_irq;
  logic [7:0]   scan_out;

  dipladenia_wb dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_fab     (clk_fab),
    .rst_fab_n   (rst_fab_n),
    .clk_pix     (clk_pix),
    .rst_pix_n   (rst_pix_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .scan_clk    (1'b0),
    .bl_valid    (bl_valid),
    .bl_ready    (bl_ready),
    .bl_pixel    (bl_pixel),
    .bl_sof      (bl_sof),
    .bl_eol      (bl_eol),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .pn_valid    (pn_valid),
    .pn_ready    (1'b1),
    .pn_pixel    (pn_pixel),
    .pn_sof      (pn_sof),
    .pn_eol      (pn_eol),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_irq     (cfg_irq),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // TEST SETTINGS
  string test_name = "linear_mid";
  int    format;
  bit    tile;
  int    width;
  int    height;
  int    threshold_written;

  bit    bpp16;
  int    pixel_bytes;
  int    tiles;                             // tiles a band in tile order
  int    start_free;                        // words free when the layout starts
  int    threshold_stored;
  int    threshold;                         // effective threshold of every frame

  task automatic choose_case();
    tile = 1'b0;
    case (test_name)
      "linear_floor":   begin format = 0; width = 1920; height = 4; threshold_written = 1;    end
      "linear_default": begin format = 0; width = 1920; height = 4; threshold_written = 64;   end
      "linear_mid":     begin format = 1; width = 1920; height = 4; threshold_written = 1000; end
      "linear_top":     begin format = 0; width = 1920; height = 4; threshold_written = 2048; end
      "rgb565_floor":   begin format = 2; width = 1920; height = 8; threshold_written = 0;    end
      "rgb565_mid":     begin format = 2; width = 1920; height = 8; threshold_written = 500;  end
      "yuyv_top":       begin format = 4; width = 1280; height = 8; threshold_written = 3000; end
      "tile_floor":     begin format = 0; width = 512;  height = 8; threshold_written = 2;    tile = 1'b1; end
      "tile_mid":       begin format = 1; width = 512;  height = 8; threshold_written = 60;   tile = 1'b1; end
      "tile_top":       begin format = 3; width = 512;  height = 8; threshold_written = 2048; tile = 1'b1; end
      default: begin
        $display("ready_bound %s: FAIL (no such test)", test_name);
        $finish;
      end
    endcase

    bpp16 = (format == 2 || format == 4);
    pixel_bytes = bpp16 ? 2 : 4;
    tiles = width / 16;
    start_free = tile ? 16 * tiles : 2048;
    threshold_stored = threshold_written < 1 ? 1 : threshold_written > 2048 ? 2048 : threshold_written;
    threshold = threshold_stored;
    if (threshold > (tile ? 4 * tiles - 4 : 2032)) begin
      threshold = tile ? 4 * tiles - 4 : 2032;
    end
    if (threshold < 3) begin
      threshold = 3;
    end
  endtask

  // REGISTER PORT
  task automatic register_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int waited;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;

    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!cfg_ack && waited < 20);
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for address %h", addr));
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack && waited < 20);
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  task automatic register_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, addr, data, unused);
  endtask

  task automatic register_read(input logic [15:0] addr, output logic [31:0] data);
    register_access(1'b0, addr, 32'd0, data);
  endtask

  // BLENDER
  // Frames follow each other without a gap, and bl_valid stays high while the blender runs.
  bit blender_on = 1'b0;
  bit taken = 1'b0;
  int beat_in_line = 0;
  int line = 0;
  int frames_started = 0;
  int beats_accepted = 0;

  function automatic void present_beat();
    bl_valid = blender_on;
    bl_sof = (line == 0 && beat_in_line == 0);
    bl_eol = (beat_in_line == width / 2 - 1);
    bl_pixel = {30'(beats_accepted * 2 + 1), 30'(beats_accepted * 2)};
  endfunction

  function automatic void next_beat();
    beats_accepted++;
    if (bl_sof) begin
      frames_started++;
    end
    if (beat_in_line == width / 2 - 1) begin
      beat_in_line = 0;
      line = (line == height - 1) ? 0 : line + 1;
    end else begin
      beat_in_line++;
    end
  endfunction

  // A beat opens a word when its first byte starts a 16-byte word of the line. Lines and tile rows
  // start on a word, so the same rule holds in tile order.
  function automatic bit opens_word();
    return (beat_in_line * 2 * pixel_bytes) % 16 == 0;
  endfunction

  // CYCLE LOG
  // One entry for each clk_core cycle while the blender runs, sampled at the falling edge, so entry c
  // holds what the rising edge after it sees.
  bit  logging = 1'b0;
  int  cycle = 0;
  bit  fire_log [$];
  bit  opens_log [$];
  bit  ready_log [$];
  int  return_log [$];
  int  low_run = 0;
  int  stall_end = -1;

  always @(negedge clk_core) begin
    int returned;

    if (taken) begin
      next_beat();
    end
    present_beat();
    if ($isunknown(bl_ready)) begin
      fail("bl_ready unknown");
    end
    taken = bl_valid && bl_ready === 1'b1;

    // Drain returns, read inside the block since no port shows them: the words that the write
    // buffer's drain hands back in this cycle (u_write_buffer.returned). A netlist has no such net,
    // so there READY_BOUND_READ_STROBE names the drain's read strobe, two words a read, and words
    // handed back by a rewind are not seen.
`ifdef READY_BOUND_READ_STROBE
    if (logging && $isunknown(`READY_BOUND_READ_STROBE)) begin
      fail("read strobe unknown");
    end
    returned = 2 * int'(1'(`READY_BOUND_READ_STROBE));
`else
    returned = int'(dut.u_write_buffer.returned);
`endif

    if (logging) begin
      fire_log.push_back(taken);
      opens_log.push_back(taken && opens_word());
      ready_log.push_back(bl_ready === 1'b1);
      return_log.push_back(returned);
      low_run = (bl_ready === 1'b1) ? 0 : low_run + 1;
      if (stall_end < 0 && low_run >= STALL_HOLD) begin
        stall_end = cycle;
      end
      cycle++;
    end
  end

  // AXI SIDE
  // Held (no AW or W taken) until bl_ready has stayed low, then a W beat every W_EVERY cycles. Each
  // burst gets an OKAY response once both its AW and its last W beat have been taken.
  bit axi_slow = 1'b0;
  int fab_cycle = 0;
  int aw_ids [$];
  int bursts_written = 0;
  int b_ids [$];
  bit aw_taken = 1'b0;
  bit w_taken = 1'b0;
  bit b_taken = 1'b0;
  int aw_id_taken = 0;
  bit w_last_taken = 1'b0;

  always @(negedge clk_fab) begin
    if (aw_taken) begin
      aw_ids.push_back(aw_id_taken);
    end
    if (w_taken && w_last_taken) begin
      bursts_written++;
    end
    if (b_taken) begin
      void'(b_ids.pop_front());
    end
    while (bursts_written > 0 && aw_ids.size() > 0) begin
      b_ids.push_back(aw_ids.pop_front());
      bursts_written--;
    end

    fab_cycle++;
    axi_awready = axi_slow;
    axi_wready = axi_slow && (fab_cycle % W_EVERY == 0);
    axi_bvalid = (b_ids.size() > 0);
    axi_bid = (b_ids.size() > 0) ? 6'(b_ids[0]) : 6'd0;
    axi_bresp = 2'd0;

    aw_taken = axi_awvalid === 1'b1 && axi_awready;
    aw_id_taken = int'(axi_awid);
    w_taken = axi_wvalid === 1'b1 && axi_wready;
    w_last_taken = axi_wlast === 1'b1;
    b_taken = axi_bvalid && axi_bready === 1'b1;
  end

  // CHECK
  // Every cycle whose beat takes the model's free count from at least the threshold to below it is a
  // crossing. From there bl_ready must be seen low within BOUND cycles, with at most BOUND beats taken.
  int crossings = 0;
  int worst_delay = 0;
  int worst_beats = 0;

  task automatic check_crossings();
    int entries;
    int reserved [];
    int returned [];
    int total_reserved;
    int total_returned;
    int free_after;
    int delay;
    int beats;
    int ahead;

    entries = fire_log.size();
    reserved = new[entries];
    returned = new[entries];
    total_reserved = 0;
    total_returned = 0;
    for (int c = 0; c < entries; c++) begin
      total_reserved += int'(opens_log[c]);
      total_returned += return_log[c];
      reserved[c] = total_reserved;
      returned[c] = total_returned;
    end

    for (int c = 0; c + LOOKAHEAD + BOUND + 2 < entries; c++) begin
      if (!opens_log[c]) begin
        continue;
      end
      free_after = start_free - reserved[c] + returned[c + LOOKAHEAD];
      if (free_after + 1 < threshold || free_after >= threshold) begin
        continue;
      end

      crossings++;
      delay = -1;
      beats = 0;
      for (int k = c + 1; k < entries && delay < 0; k++) begin
        if (!ready_log[k]) begin
          delay = k - c - 1;
        end else if (fire_log[k]) begin
          beats++;
        end
      end
      if (delay < 0) begin
        delay = entries - c - 1;
      end

      if (delay > worst_delay) begin
        worst_delay = delay;
      end
      if (beats > worst_beats) begin
        worst_beats = beats;
      end
      if (delay > BOUND || beats > BOUND) begin
        fail($sformatf("crossing at cycle %0d (free %0d, threshold %0d): bl_ready low after %0d cycles, %0d beats taken",
                       c, free_after, threshold, delay, beats));
      end
    end

    if (crossings < MIN_CROSSINGS) begin
      fail($sformatf("only %0d crossings", crossings));
    end

    // Once bl_ready has stayed low with the AXI side held, every return has reached the count, and it
    // must lie below the threshold by no more than the beats that the bound lets in.
    if (stall_end >= 0) begin
      free_after = start_free - reserved[stall_end] + returned[stall_end];
      ahead = BOUND * 2 * pixel_bytes / 16 + 1;
      $display("ready_bound %s: held at free count %0d, threshold %0d, after %0d words reserved and %0d returned",
               test_name, free_after, threshold, reserved[stall_end], returned[stall_end]);
      if (free_after >= threshold || free_after < threshold - ahead) begin
        fail($sformatf("held at free count %0d, threshold %0d", free_after, threshold));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int pitch;

    void'($value$plusargs("test=%s", test_name));
    choose_case();

    // reset of all four domains
`ifdef READY_BOUND_READ_STROBE
    // the read strobe is low in reset, which shows that the probe is not inverted
    #45ns;
    if (`READY_BOUND_READ_STROBE !== 1'b0) begin
      fail("read strobe not low in reset");
    end
    #5ns;
`else
    #50ns;
`endif
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_cfg_n = 1'b1;

    // settings: writeback on, panel off
    pitch = (width * pixel_bytes + 255) / 256 * 256;
    if (tile) begin
      pitch = 16 * width;
    end
    register_write(16'h000, 32'h1 | (32'(tile) << 3) | (32'(format) << 4));
    register_write(16'h004, (32'(width / 16) << 4) | (32'(height) << 16));
    register_write(16'h008, 32'h0010_0000);
    register_write(16'h00C, 32'h0);
    register_write(16'h010, 32'(pitch));
    register_write(16'h014, 32'(threshold_written));
    register_read(16'h014, value);
    if (value != 32'(threshold_stored)) begin
      fail($sformatf("THRESHOLD reads %0d after writing %0d", value, threshold_written));
    end
    register_write(16'h050, 32'h1);
    #200ns;

    // held phase
    logging = 1'b1;
    blender_on = 1'b1;
    while (stall_end < 0 && cycle < STALL_LIMIT) begin
      @(negedge clk_core);
    end
    if (stall_end < 0) begin
      fail($sformatf("bl_ready did not stay low for %0d cycles with the AXI side held", STALL_HOLD));
    end
    register_read(16'h060, value);
    if (value[0]) begin
      fail("UPDATE_PENDING still set after the first frame started");
    end

    // slow phase
    axi_slow = 1'b1;
    repeat (SLOW_CYCLES) begin
      @(negedge clk_core);
    end
    logging = 1'b0;
    blender_on = 1'b0;

    check_crossings();
    $display("ready_bound %s: threshold %0d written, %0d effective, %0d beats in %0d frames", test_name,
             threshold_written, threshold, beats_accepted, frames_started);
    if (errors == 0) begin
      $display("ready_bound %s: PASS (worst delay %0d cycles, worst %0d beats after the crossing beat, %0d crossings)",
               test_name, worst_delay, worst_beats, crossings);
    end else begin
      $display("ready_bound %s: FAIL (worst delay %0d cycles, worst %0d beats after the crossing beat, %0d crossings, %0d errors)",
               test_name, worst_delay, worst_beats, crossings, errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("ready_bound %s: FAIL (watchdog)", test_name);
    $finish;
  end

endmodule
