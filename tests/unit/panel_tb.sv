// Unit test of the panel output register: order, hold under back-pressure and throughput.
module panel_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  // DEVICE
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_ready;
  logic        quiet;
  logic        pn_valid;
  logic        pn_ready = 1'b0;
  logic [59:0] pn_pixel;
  logic        pn_sof;
  logic        pn_eol;

  panel_output u_panel (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_ready (in_ready),
    .quiet    (quiet),
    .pn_valid (pn_valid),
    .pn_ready (pn_ready),
    .pn_pixel (pn_pixel),
    .pn_sof   (pn_sof),
    .pn_eol   (pn_eol)
  );

  // FIFO AND PANEL MODELS
  // The FIFO side offers entries in order and pops on in_valid and in_ready; the panel
  // checks each beat that it takes against the same order.
  int          valid_percent = 100;
  int          ready_percent = 100;
  int          sent = 0;
  int          received = 0;
  logic [61:0] held;
  logic        held_valid = 1'b0;

  function automatic logic [63:0] entry(int index);
    logic [63:0] value;
    value = {32'(index) * 32'h9E37_79B9, ~32'(index) * 32'h85EB_CA6B};
    value[63:62] = 2'b00;
    return value;
  endfunction

  // Transfers are judged on the values that stand before the next edge.
  always @(negedge clk) begin
    if (rst_n) begin
      if (held_valid && (!pn_valid || {pn_eol, pn_sof, pn_pixel} !== held)) begin
        errors++;
        $display("FAIL beat changed before pn_ready at %0t", $time);
      end

      pn_ready = ($urandom_range(0, 99) < ready_percent);
      in_valid = ($urandom_range(0, 99) < valid_percent);
      in_data = entry(sent);
      #1;

      if (quiet !== !pn_valid) begin
        errors++;
        $display("FAIL quiet");
      end
      if (pn_valid && pn_ready) begin
        if ({pn_eol, pn_sof, pn_pixel} !== entry(received)[61:0]) begin
          errors++;
          $display("FAIL beat %0d out of order", received);
        end
        received++;
      end
      if (in_valid && in_ready) begin
        sent++;
      end
      held_valid = pn_valid && !pn_ready;
      held = {pn_eol, pn_sof, pn_pixel};
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    #3 rst_n = 1'b1;

    // Full rate: one beat every cycle.
    repeat (1000) @(negedge clk);
    if (received < 995) begin
      errors++;
      $display("FAIL %0d beats in 1000 cycles at full rate", received);
    end

    // Random stalls on both sides.
    valid_percent = 60;
    ready_percent = 50;
    repeat (5000) @(negedge clk);

    // Drain, then pn_valid must fall.
    valid_percent = 0;
    ready_percent = 100;
    repeat (5) @(negedge clk);
    if (pn_valid || !quiet || sent != received) begin
      errors++;
      $display("FAIL drain: sent %0d received %0d", sent, received);
    end

    // Reset holds pn_valid low.
    valid_percent = 100;
    ready_percent = 0;
    repeat (5) @(negedge clk);
    #3 rst_n = 1'b0;
    @(negedge clk);
    if (pn_valid !== 1'b0) begin
      errors++;
      $display("FAIL pn_valid in reset");
    end

    if (errors == 0) begin
      $display("panel: PASS (%0d beats)", received);
    end else begin
      $display("panel: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
