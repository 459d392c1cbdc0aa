// Unit test of the macro wrappers, synchronizers and clock cells.
module wrappers_tb;

  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;

  always #5 clk = ~clk;
  always #7 rclk = ~rclk;
  always #23 scan_clk = ~scan_clk;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // BANK
  logic         bank_ce_next = 1'b0;
  logic         bank_we_next = 1'b0;
  logic [7:0]   bank_addr_next = '0;
  logic [127:0] bank_wdata_next = '0;
  logic         bank_ce;
  logic         bank_we;
  logic [7:0]   bank_addr;
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata;
  logic         scan_en = 1'b0;

  // The inputs come from flops, as in the design, because a testbench process that
  // changes them on the clock edge races the gated clock in Verilator.
  always_ff @(posedge clk) begin
    bank_ce <= bank_ce_next;
    bank_we <= bank_we_next;
    bank_addr <= bank_addr_next;
    bank_wdata <= bank_wdata_next;
  end

  bank_ram u_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata)
  );

  function automatic logic [127:0] bank_pattern(input int index);
    return {4{32'(index * 32'h9E37_79B9 + 32'h1234_5678)}};
  endfunction

  // One access: the flops take it on the next edge and the macro on the one after.
  task automatic bank_cycle(input logic ce, input logic we, input int addr, input logic [127:0] data);
    @(negedge clk);
    bank_ce_next = ce;
    bank_we_next = we;
    bank_addr_next = 8'(addr);
    bank_wdata_next = data;
  endtask

  // REGISTER FILE
  // Inputs are set between edges, so no testbench process races a gated clock.
  logic        rf_we = 1'b0;
  logic [5:0]  rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic        rf_re = 1'b0;
  logic [5:0]  rf_raddr = '0;
  logic [63:0] rf_rdata;
  logic        rf_big_we = 1'b0;
  logic [6:0]  rf_big_waddr = '0;
  logic        rf_big_re = 1'b0;
  logic [6:0]  rf_big_raddr = '0;
  logic [63:0] rf_big_rdata;

  regfile_64x64 u_regfile (
    .wclk    (clk),
    .rclk    (rclk),
    .scan_en (scan_en),
    .we      (rf_we),
    .waddr   (rf_waddr),
    .wdata   (rf_wdata),
    .re      (rf_re),
    .raddr   (rf_raddr),
    .rdata   (rf_rdata)
  );

  regfile_128x64 u_regfile_big (
    .wclk    (clk),
    .rclk    (rclk),
    .scan_en (scan_en),
    .we      (rf_big_we),
    .waddr   (rf_big_waddr),
    .wdata   (rf_wdata),
    .re      (rf_big_re),
    .raddr   (rf_big_raddr),
    .rdata   (rf_big_rdata)
  );

  // SYNCHRONIZERS
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  logic       rst_async_n = 1'b0;
  logic       rst_sync_n;

  sync_cell #(.WIDTH(4)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .rst_sync_n  (rst_sync_n)
  );

  // CLOCK MUX
  logic scan_mode = 1'b0;
  logic muxed_clk;

  clock_mux u_clock_mux (
    .clk_func  (clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (muxed_clk)
  );

  // SEQUENCE
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Bank writes, then reads; read data follows two edges after the request is set up.
    for (int i = 0; i < 16; i++) begin
      bank_cycle(1'b1, 1'b1, i * 17, bank_pattern(i));
    end
    bank_cycle(1'b0, 1'b0, 0, '0);
    for (int i = 0; i < 18; i++) begin
      if (i < 16) begin
        bank_cycle(1'b1, 1'b0, i * 17, '1);
      end else begin
        bank_cycle(1'b0, 1'b0, 0, '1);
      end
      if (i >= 2) begin
        check(bank_rdata == bank_pattern(i - 2), "bank read");
      end
    end

    // Read data holds through idle cycles and writes.
    bank_cycle(1'b1, 1'b1, 15 * 17, '0);
    bank_cycle(1'b0, 1'b1, 17, '1);
    bank_cycle(1'b1, 1'b0, 17, '0);
    check(bank_rdata == bank_pattern(15), "bank read data held through idle");
    bank_cycle(1'b1, 1'b0, 15 * 17, '0);
    check(bank_rdata == bank_pattern(15), "bank read data held through write");
    bank_cycle(1'b0, 1'b0, 0, '0);
    check(bank_rdata == bank_pattern(1), "bank write with ce low ignored");
    bank_cycle(1'b0, 1'b0, 0, '0);
    check(bank_rdata == '0, "bank write replaces the word");

    // Clock gate held open by scan_en: ce low still accesses nothing, but the macro clock runs.
    scan_en <= 1'b1;
    repeat (2) @(posedge clk);
    #1 check(u_bank.macro_clk == 1'b1, "scan_en opens the bank clock");
    scan_en <= 1'b0;
    repeat (2) @(posedge clk);
    #1 check(u_bank.macro_clk == 1'b0, "bank clock gated while idle");

    // Register files: write on clk, read on rclk, inputs set up between edges.
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      rf_we = 1'b1;
      rf_big_we = 1'b1;
      rf_waddr = 6'(i * 9);
      rf_big_waddr = 7'(i * 17);
      rf_wdata = {32'(i), 32'(~i)};
    end
    @(negedge clk);
    rf_we = 1'b0;
    rf_big_we = 1'b0;
    for (int i = 0; i < 9; i++) begin
      @(negedge rclk);
      if (i > 0) begin
        check(rf_rdata == {32'(i - 1), 32'(~(i - 1))}, "regfile_64x64 read");
        check(rf_big_rdata == {32'(i - 1), 32'(~(i - 1))}, "regfile_128x64 read");
      end
      rf_re = (i < 8);
      rf_big_re = (i < 8);
      rf_raddr = 6'(i * 9);
      rf_big_raddr = 7'(i * 17);
    end
    repeat (2) @(negedge rclk);
    check(rf_rdata == {32'd7, ~32'd7}, "regfile read data held");

    // Synchronizer: two edges of latency, cleared by reset.
    @(negedge clk);
    sync_d = 4'hA;
    @(negedge clk);
    check(sync_q == 4'h0, "sync one edge");
    @(negedge clk);
    check(sync_q == 4'hA, "sync two edges");
    rst_n = 1'b0;
    @(negedge clk);
    check(sync_q == 4'h0, "sync reset");
    rst_n = 1'b1;

    // Reset synchronizer: asserts without a clock, releases on the second edge.
    @(posedge clk);
    #1 check(rst_sync_n == 1'b0, "reset_sync held");
    rst_async_n = 1'b1;
    @(posedge clk);
    #1 check(rst_sync_n == 1'b0, "reset_sync first edge");
    @(posedge clk);
    #1 check(rst_sync_n == 1'b1, "reset_sync second edge");
    #2 rst_async_n = 1'b0;
    #1 check(rst_sync_n == 1'b0, "reset_sync asynchronous assertion");
    rst_async_n = 1'b1;

    // Clock mux follows scan_mode, sampled away from the clock edges.
    @(posedge scan_clk);
    #2;
    for (int i = 0; i < 200; i++) begin
      #1;
      if (($time % 5) != 0 && ($time % 23) != 0) begin
        check(muxed_clk == clk, "clock mux functional");
      end
    end
    scan_mode = 1'b1;
    for (int i = 0; i < 200; i++) begin
      #1;
      if (($time % 5) != 0 && ($time % 23) != 0) begin
        check(muxed_clk == scan_clk, "clock mux scan");
      end
    end

    if (errors == 0) begin
      $display("wrappers: PASS");
    end else begin
      $display("wrappers: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
