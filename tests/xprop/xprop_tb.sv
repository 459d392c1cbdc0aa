// Power-up check that no control output is unknown from its first clock edge in reset.
`timescale 1ps/1ps
module xprop_tb;

  // CLOCKS
  localparam int CORE_PERIOD = 943;
  localparam int FAB_PERIOD = 1250;
  localparam int PIX_PERIOD = 3333;
  localparam int CFG_PERIOD = 5000;
  localparam int RESET_CYCLES = 4;         // minimum reset length, cycles of each own clock
  localparam int SETTLE_CYCLES = 100;      // clk_cfg cycles watched after the last release

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;

  // Each clock starts at a random phase, so the domains meet in a new order for every seed.
  initial begin
    #($urandom_range(CORE_PERIOD, 2));
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #($urandom_range(FAB_PERIOD, 2));
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  initial begin
    #($urandom_range(PIX_PERIOD, 2));
    forever #(PIX_PERIOD / 2) clk_pix = ~clk_pix;
  end

  initial begin
    #($urandom_range(CFG_PERIOD, 2));
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  // RESETS
  logic rst_core_n;
  logic rst_fab_n;
  logic rst_pix_n;
  logic rst_cfg_n;

  // The resets fall from unknown at 1 ps, so that the reset synchronizers see
  // an edge before any clock does. A value held low from time 0 is no edge.
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_pix_n = 1'b0;
    rst_cfg_n = 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_fab);
    rst_fab_n <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_pix);
    rst_pix_n <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
  end

  // INPUTS
  // Handshake inputs idle at known values. Data and markers stay unknown,
  // since nothing qualifies them until a valid or a request arrives.
  logic         bl_valid = 1'b0;
  logic [59:0]  bl_pixel;
  logic         bl_sof;
  logic         bl_eol;
  logic         axi_awready = 1'b0;
  logic         axi_wready = 1'b0;
  logic         axi_bvalid = 1'b0;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         pn_ready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;

  // OUTPUTS
  logic         bl_ready;
  logic         axi_awvalid;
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
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         pn_valid;
  logic [59:0]  pn_pixel;
  logic         pn_sof;
  logic         pn_eol;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_irq;
  logic [7:0]   scan_out;

  // DESIGN
  dipladenia_wb dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_fab     (clk_fab),
    .rst_fab_n   (rst_fab_n),
    .clk_pix     (clk_pix),
    .rst_pix_n   (rst_pix_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .scan_clk    (scan_clk),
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
    .pn_ready    (pn_ready),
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
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHECKS
  int checks = 0;
  int unknowns = 0;

  task automatic judge(string name, logic value, bit started);
    if (!started) begin
      return;
    end
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      $error("xprop: FAIL %s is %b at %0t ps", name, value, $time);
    end
  endtask

  // A domain is watched from its first edge, when its reset has already reached every flop.
  bit core_started = 1'b0;
  bit fab_started = 1'b0;
  bit pix_started = 1'b0;
  bit cfg_started = 1'b0;

  always @(posedge clk_core) core_started <= 1'b1;
  always @(posedge clk_fab) fab_started <= 1'b1;
  always @(posedge clk_pix) pix_started <= 1'b1;
  always @(posedge clk_cfg) cfg_started <= 1'b1;

  // Once in each cycle, at the falling edge of the output's own clock
  always @(negedge clk_core) judge("bl_ready", bl_ready, core_started);
  always @(negedge clk_fab) begin
    judge("axi_awvalid", axi_awvalid, fab_started);
    judge("axi_wvalid", axi_wvalid, fab_started);
    judge("axi_bready", axi_bready, fab_started);
  end
  always @(negedge clk_pix) judge("pn_valid", pn_valid, pix_started);
  always @(negedge clk_cfg) begin
    judge("cfg_ack", cfg_ack, cfg_started);
    judge("cfg_irq", cfg_irq, cfg_started);
  end

  // And at every change, to catch an unknown between two samples
  always @(bl_ready) judge("bl_ready", bl_ready, core_started);
  always @(axi_awvalid) judge("axi_awvalid", axi_awvalid, fab_started);
  always @(axi_wvalid) judge("axi_wvalid", axi_wvalid, fab_started);
  always @(axi_bready) judge("axi_bready", axi_bready, fab_started);
  always @(pn_valid) judge("pn_valid", pn_valid, pix_started);
  always @(cfg_ack) judge("cfg_ack", cfg_ack, cfg_started);
  always @(cfg_irq) judge("cfg_irq", cfg_irq, cfg_started);

  // CLOSING
  initial begin
    wait (rst_core_n && rst_fab_n && rst_pix_n && rst_cfg_n);
    repeat (SETTLE_CYCLES) @(posedge clk_cfg);
    if (checks == 0) begin
      $error("xprop: FAIL no output was checked");
    end else if (unknowns == 0) begin
      $display("xprop: PASS %0d checks of 7 control outputs, all known", checks);
    end else begin
      $error("xprop: FAIL %0d of %0d checks found an unknown output", unknowns, checks);
    end
    $finish;
  end

endmodule
