// Runs release 2.2 beside release 2.3 and compares every output at every clock edge.
module lockstep_eco3_check
  #(parameter int SHOW = 10)                // mismatches printed in full
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         clk_pix,
  input  logic         rst_pix_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         scan_clk,
  input  logic         bl_valid,
  input  logic         bl_ready,
  input  logic [59:0]  bl_pixel,
  input  logic         bl_sof,
  input  logic         bl_eol,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awlock,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic [3:0]   axi_awqos,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         pn_valid,
  input  logic         pn_ready,
  input  logic [59:0]  pn_pixel,
  input  logic         pn_sof,
  input  logic         pn_eol,
  input  logic         cfg_req,
  input  logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic [31:0]  cfg_rdata,
  input  logic         cfg_irq,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  input  logic [7:0]   scan_out,
  input  logic         panel_hold,          // release 2.3's hold, from its pixel input
  input  logic         take_blocked         // a pending set that a frame start leaves pending
);

  // ID VALUES
  // During a read of the ID register (byte address 0x07C) cfg_rdata may differ in bit 1 alone.
  localparam logic [13:0] ID_WORD = 14'h01F;
  localparam logic [31:0] REFERENCE_ID = 32'h5742_0201;
  localparam logic [31:0] DESIGN_ID = 32'h5742_0203;

  // REFERENCE COPY
  logic         ref_bl_ready;
  logic         ref_axi_awvalid;
  logic [5:0]   ref_axi_awid;
  logic [39:0]  ref_axi_awaddr;
  logic [7:0]   ref_axi_awlen;
  logic [2:0]   ref_axi_awsize;
  logic [1:0]   ref_axi_awburst;
  logic         ref_axi_awlock;
  logic [3:0]   ref_axi_awcache;
  logic [2:0]   ref_axi_awprot;
  logic [3:0]   ref_axi_awqos;
  logic         ref_axi_wvalid;
  logic [255:0] ref_axi_wdata;
  logic [31:0]  ref_axi_wstrb;
  logic         ref_axi_wlast;
  logic         ref_axi_bready;
  logic         ref_pn_valid;
  logic [59:0]  ref_pn_pixel;
  logic         ref_pn_sof;
  logic         ref_pn_eol;
  logic         ref_cfg_ack;
  logic [31:0]  ref_cfg_rdata;
  logic         ref_cfg_irq;
  logic [7:0]   ref_scan_out;

  rel22_dipladenia_wb u_reference (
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
    .bl_ready    (ref_bl_ready),
    .bl_pixel    (bl_pixel),
    .bl_sof      (bl_sof),
    .bl_eol      (bl_eol),
    .axi_awvalid (ref_axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (ref_axi_awid),
    .axi_awaddr  (ref_axi_awaddr),
    .axi_awlen   (ref_axi_awlen),
    .axi_awsize  (ref_axi_awsize),
    .axi_awburst (ref_axi_awburst),
    .axi_awlock  (ref_axi_awlock),
    .axi_awcache (ref_axi_awcache),
    .axi_awprot  (ref_axi_awprot),
    .axi_awqos   (ref_axi_awqos),
    .axi_wvalid  (ref_axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (ref_axi_wdata),
    .axi_wstrb   (ref_axi_wstrb),
    .axi_wlast   (ref_axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (ref_axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .pn_valid    (ref_pn_valid),
    .pn_ready    (pn_ready),
    .pn_pixel    (ref_pn_pixel),
    .pn_sof      (ref_pn_sof),
    .pn_eol      (ref_pn_eol),
    .cfg_req     (cfg_req),
    .cfg_ack     (ref_cfg_ack),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (ref_cfg_rdata),
    .cfg_irq     (ref_cfg_irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (ref_scan_out)
  );

  // START
  // Both copies see the same inputs from time 0; comparing starts once all four resets have been
  // released after the bench's first reset.
  logic [3:0] released = 4'b0000;
  bit         armed = 1'b0;

  always @(posedge rst_core_n) released[0] = 1'b1;
  always @(posedge rst_fab_n)  released[1] = 1'b1;
  always @(posedge rst_pix_n)  released[2] = 1'b1;
  always @(posedge rst_cfg_n)  released[3] = 1'b1;

  // ID READS
  // The data of a register access stays on cfg_rdata until the request has gone, so the last
  // request seen decides whether cfg_rdata carries the ID.
  bit id_read = 1'b0;
  bit id_last = 1'b0;

  // HOLD AT THE EDGE
  // bl_ready is loaded at the clk_core rising edge from the hold as it was before that edge, so
  // the hold is sampled at the edge itself and not at the compare 1 ps later.
  logic hold_at_edge = 1'b0;
  logic blocked_at_edge = 1'b0;

  always @(posedge clk_core) begin
    hold_at_edge = panel_hold;
    blocked_at_edge = take_blocked;
  end

  // COUNTS
  longint  compares = 0;
  longint  mismatches = 0;
  longint  id_excused = 0;
  longint  id_reads = 0;
  longint  hold_edges = 0;
  longint  edges [4] = '{0, 0, 0, 0};
  string   first_port = "";
  realtime first_time = 0.0;
  bit      ended = 1'b0;
  realtime end_time = 0.0;

  function automatic string hex(input logic [255:0] value, input int bits);
    string text = $sformatf("%h", value);
    return $sformatf("%0d'h%s", bits, text.substr(64 - (bits + 3) / 4, 63));
  endfunction

  task automatic mismatch(input string clock, input string port, input logic [255:0] reference,
                          input logic [255:0] revised, input int bits);
    mismatches++;
    if (mismatches == 1) begin
      first_port = port;
      first_time = $realtime;
    end
    if (mismatches <= SHOW) begin
      $display("LOCKSTEP MISMATCH at %.3f ns (%s edge): %s release 2.2 %s, release 2.3 %s",
               $realtime, clock, port, hex(reference, bits), hex(revised, bits));
    end
  endtask

  // A bl_ready difference is the hold's only where the hold or the blocked take was active at the
  // edge and no other output differs at the same compare. From there on the blender follows
  // release 2.3 alone, so the comparison ends. Release 2.3's bl_ready must also be low after every
  // edge at which its hold was active, which shows that the hold is sampled on the right side of
  // the edge.
  task automatic compare(input string clock);
    longint earlier = mismatches;
    bit     excused = 1'b0;
    compares++;
    if (ref_axi_awvalid !== axi_awvalid) mismatch(clock, "axi_awvalid", 256'(ref_axi_awvalid), 256'(axi_awvalid), 1);
    if (ref_axi_awid !== axi_awid) mismatch(clock, "axi_awid", 256'(ref_axi_awid), 256'(axi_awid), 6);
    if (ref_axi_awaddr !== axi_awaddr) mismatch(clock, "axi_awaddr", 256'(ref_axi_awaddr), 256'(axi_awaddr), 40);
    if (ref_axi_awlen !== axi_awlen) mismatch(clock, "axi_awlen", 256'(ref_axi_awlen), 256'(axi_awlen), 8);
    if (ref_axi_awsize !== axi_awsize) mismatch(clock, "axi_awsize", 256'(ref_axi_awsize), 256'(axi_awsize), 3);
    if (ref_axi_awburst !== axi_awburst) mismatch(clock, "axi_awburst", 256'(ref_axi_awburst), 256'(axi_awburst), 2);
    if (ref_axi_awlock !== axi_awlock) mismatch(clock, "axi_awlock", 256'(ref_axi_awlock), 256'(axi_awlock), 1);
    if (ref_axi_awcache !== axi_awcache) mismatch(clock, "axi_awcache", 256'(ref_axi_awcache), 256'(axi_awcache), 4);
    if (ref_axi_awprot !== axi_awprot) mismatch(clock, "axi_awprot", 256'(ref_axi_awprot), 256'(axi_awprot), 3);
    if (ref_axi_awqos !== axi_awqos) mismatch(clock, "axi_awqos", 256'(ref_axi_awqos), 256'(axi_awqos), 4);
    if (ref_axi_wvalid !== axi_wvalid) mismatch(clock, "axi_wvalid", 256'(ref_axi_wvalid), 256'(axi_wvalid), 1);
    if (ref_axi_wdata !== axi_wdata) mismatch(clock, "axi_wdata", ref_axi_wdata, axi_wdata, 256);
    if (ref_axi_wstrb !== axi_wstrb) mismatch(clock, "axi_wstrb", 256'(ref_axi_wstrb), 256'(axi_wstrb), 32);
    if (ref_axi_wlast !== axi_wlast) mismatch(clock, "axi_wlast", 256'(ref_axi_wlast), 256'(axi_wlast), 1);
    if (ref_axi_bready !== axi_bready) mismatch(clock, "axi_bready", 256'(ref_axi_bready), 256'(axi_bready), 1);
    if (ref_pn_valid !== pn_valid) mismatch(clock, "pn_valid", 256'(ref_pn_valid), 256'(pn_valid), 1);
    if (ref_pn_pixel !== pn_pixel) mismatch(clock, "pn_pixel", 256'(ref_pn_pixel), 256'(pn_pixel), 60);
    if (ref_pn_sof !== pn_sof) mismatch(clock, "pn_sof", 256'(ref_pn_sof), 256'(pn_sof), 1);
    if (ref_pn_eol !== pn_eol) mismatch(clock, "pn_eol", 256'(ref_pn_eol), 256'(pn_eol), 1);
    if (ref_cfg_ack !== cfg_ack) mismatch(clock, "cfg_ack", 256'(ref_cfg_ack), 256'(cfg_ack), 1);
    if (ref_cfg_rdata !== cfg_rdata) begin
      if (id_read && ref_cfg_rdata === REFERENCE_ID && cfg_rdata === DESIGN_ID) begin
        excused = 1'b1;
      end else begin
        mismatch(clock, id_read ? "cfg_rdata (ID read)" : "cfg_rdata", 256'(ref_cfg_rdata), 256'(cfg_rdata), 32);
      end
    end
    if (ref_cfg_irq !== cfg_irq) mismatch(clock, "cfg_irq", 256'(ref_cfg_irq), 256'(cfg_irq), 1);
    if (ref_scan_out !== scan_out) mismatch(clock, "scan_out", 256'(ref_scan_out), 256'(scan_out), 8);
    if (hold_at_edge === 1'b1 && bl_ready !== 1'b0) begin
      mismatch(clock, "bl_ready (not low under the hold)", 256'(ref_bl_ready), 256'(bl_ready), 1);
    end else if (ref_bl_ready !== bl_ready) begin
      if (mismatches == earlier && (hold_at_edge === 1'b1 || blocked_at_edge === 1'b1)) begin
        ended = 1'b1;
        end_time = $realtime;
        $display("LOCKSTEP HOLD DIFFERENCE at %.3f ns (%s edge): bl_ready release 2.2 %b, release 2.3 %b, panel_hold %b, blocked take %b; comparison ended",
                 $realtime, clock, ref_bl_ready, bl_ready, hold_at_edge, blocked_at_edge);
      end else begin
        mismatch(clock, (hold_at_edge === 1'b1 || blocked_at_edge === 1'b1) ? "bl_ready (hold)" : "bl_ready",
                 256'(ref_bl_ready), 256'(bl_ready), 1);
      end
    end
    if (excused) begin
      id_excused++;
      if (!id_last) id_reads++;
    end
    id_last = excused;
    if (hold_at_edge === 1'b1 || blocked_at_edge === 1'b1) hold_edges++;
  endtask

  // COMPARE
  // Each edge of each clock is followed by a compare 1 ps later, once the edge has settled.
  task automatic at_edge(input int domain, input string clock);
    #0.001;
    edges[domain]++;
    if (domain == 3 && cfg_req === 1'b1) begin
      id_read = cfg_write === 1'b0 && cfg_addr[15:2] === ID_WORD;
    end
    armed = armed | (released == 4'b1111);
    if (armed && !ended) begin
      compare(clock);
    end
  endtask

  always @(posedge clk_core or negedge clk_core) at_edge(0, "clk_core");
  always @(posedge clk_fab or negedge clk_fab)   at_edge(1, "clk_fab");
  always @(posedge clk_pix or negedge clk_pix)   at_edge(2, "clk_pix");
  always @(posedge clk_cfg or negedge clk_cfg)   at_edge(3, "clk_cfg");

  // SUMMARY
  final begin
    $display("LOCKSTEP SUMMARY: %0d compares, %0d mismatches, %0d ID reads excused in %0d compares, %0d compares with the hold active, ended %0d at %.3f ns, edges core %0d fab %0d pix %0d cfg %0d, armed %0d",
             compares, mismatches, id_reads, id_excused, hold_edges, ended, end_time,
             edges[0], edges[1], edges[2], edges[3], armed);
    if (mismatches > 0) begin
      $display("LOCKSTEP FIRST MISMATCH: %s at %.3f ns", first_port, first_time);
    end
  end

endmodule

// take_blocked alone also follows a stale pending set, so it only counts with the take it stops.
bind dipladenia_wb lockstep_eco3_check u_lockstep (
  .*,
  .panel_hold   (u_pixel_input.panel_hold),
  .take_blocked (u_pixel_input.take_blocked & u_pixel_input.frame_start & u_pixel_input.pending_valid)
);
