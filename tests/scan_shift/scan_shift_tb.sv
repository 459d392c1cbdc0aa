// Shift of a random pattern through every scan chain of the final netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 10;              // scan_clk, ns
  localparam int CHECKED_BITS = 64;        // bits compared at each scan output

  // CHAIN RECORD
  // +chainN=LENGTH,INVERTING for each chain, from the layout's chain record
  int length [CHAINS];
  bit inverting [CHAINS];

  initial begin
    string text;
    int parity;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%s", chain), text)
          || $sscanf(text, "%d,%d", length[chain], parity) != 2 || length[chain] < 1) begin
        $fatal(1, "scan shift: FAIL no length and parity for chain %0d", chain);
      end
      inverting[chain] = parity[0];
    end
  end

  // PORTS
  // In scan shift every clock mux passes scan_clk and every clock gate is open.
  // The functional clocks are still and the resets are released.
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  wire          bl_ready;
  wire          axi_awvalid;
  wire  [5:0]   axi_awid;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_awlock;
  wire  [3:0]   axi_awcache;
  wire  [2:0]   axi_awprot;
  wire  [3:0]   axi_awqos;
  wire          axi_wvalid;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_bready;
  wire          pn_valid;
  wire  [59:0]  pn_pixel;
  wire          pn_sof;
  wire          pn_eol;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire          cfg_irq;

  dipladenia_wb dut (
    .clk_core    (1'b0),
    .rst_core_n  (1'b1),
    .clk_fab     (1'b0),
    .rst_fab_n   (1'b1),
    .clk_pix     (1'b0),
    .rst_pix_n   (1'b1),
    .clk_cfg     (1'b0),
    .rst_cfg_n   (1'b1),
    .scan_clk    (scan_clk),
    .bl_valid    (1'b0),
    .bl_ready    (bl_ready),
    .bl_pixel    (60'd0),
    .bl_sof      (1'b0),
    .bl_eol      (1'b0),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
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
    .axi_wready  (1'b0),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_bid     (6'd0),
    .axi_bresp   (2'd0),
    .pn_valid    (pn_valid),
    .pn_ready    (1'b0),
    .pn_pixel    (pn_pixel),
    .pn_sof      (pn_sof),
    .pn_eol      (pn_eol),
    .cfg_req     (1'b0),
    .cfg_ack     (cfg_ack),
    .cfg_write   (1'b0),
    .cfg_addr    (16'd0),
    .cfg_wdata   (32'd0),
    .cfg_rdata   (cfg_rdata),
    .cfg_irq     (cfg_irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT
  // The flops start unknown. The bit driven before edge k leaves a chain of
  // length N after edge k + N - 1, inverted if the chain has an odd number of
  // inverting stages, so every compared bit has passed every flop.
  bit sent [CHAINS][$];
  int matched [CHAINS];
  int failed [CHAINS];

  initial begin
    int longest;
    int index;
    logic expected;
    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end

    for (int edge_count = 1; edge_count < longest + CHECKED_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        index = edge_count - length[chain];
        if (index < 0 || index >= CHECKED_BITS) begin
          continue;
        end
        expected = sent[chain][index] ^ inverting[chain];
        if (scan_out[chain] === expected) begin
          matched[chain]++;
        end else begin
          failed[chain]++;
          if (failed[chain] <= 3) begin
            $error("scan shift: FAIL chain %0d bit %0d out %b, expected %b", chain, index, scan_out[chain], expected);
          end
        end
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failed[chain] == 0 && matched[chain] == CHECKED_BITS) begin
        $display("scan shift: chain %0d PASS %0d flops, %0s, %0d bits", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting", matched[chain]);
      end else begin
        $error("scan shift: FAIL chain %0d, %0d of %0d bits wrong", chain, CHECKED_BITS - matched[chain], CHECKED_BITS);
      end
    end
    $finish;
  end

endmodule
