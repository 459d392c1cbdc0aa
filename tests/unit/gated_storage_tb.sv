// Unit test of release 2.1's gated storage: every bit of every entry must hold both values through its own clock gate.
module gated_storage_tb
  import dipladenia_pkg::*;
;

  // CLOCKS (ps)
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #417 core_clk = ~core_clk;
  always #625 fab_clk = ~fab_clk;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  // DESCRIPTOR FIFO
  logic        dd_wr_en = 1'b0;
  descriptor_t dd_wr_data = '0;
  logic        dd_full;
  logic        dd_rd_valid;
  descriptor_t dd_rd_data;
  logic        dd_rd_ready = 1'b0;

  descriptor_fifo u_descriptor_fifo (
    .scan_en  (1'b0),
    .wr_clk   (core_clk),
    .wr_rst_n (rst_core_n),
    .wr_zero  (!rst_core_n),
    .wr_clear (1'b0),
    .wr_en    (dd_wr_en),
    .wr_data  (dd_wr_data),
    .wr_full  (dd_full),
    .rd_clk   (fab_clk),
    .rd_rst_n (rst_fab_n),
    .rd_zero  (!rst_fab_n),
    .rd_live  (1'b1),
    .rd_valid (dd_rd_valid),
    .rd_data  (dd_rd_data),
    .rd_ready (dd_rd_ready)
  );

  // QUEUE IN FLOPS
  localparam int QUEUE_WIDTH = 13;
  localparam int QUEUE_DEPTH = 16;

  logic                   queue_push = 1'b0;
  logic [QUEUE_WIDTH-1:0] queue_data = '0;
  logic                   queue_pop = 1'b0;
  logic                   queue_valid;
  logic [QUEUE_WIDTH-1:0] queue_head;
  logic [4:0]             queue_count;

  flop_fifo #(
    .WIDTH (QUEUE_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .scan_en   (1'b0),
    .clear     (1'b0),
    .push      (queue_push),
    .push_data (queue_data),
    .pop       (queue_pop),
    .valid     (queue_valid),
    .head      (queue_head),
    .count     (queue_count)
  );

  // PATTERNS
  // The first two rounds fill every entry with ones and then with zeros, so that each bit of
  // each entry holds both values whatever the random part gives.
  function automatic logic [63:0] pattern(input int index);
    if (index < 2 * QUEUE_DEPTH) begin
      return (index < QUEUE_DEPTH) ? '1 : '0;
    end
    return {$urandom, $urandom};
  endfunction

  localparam int DESCRIPTORS = 400;
  localparam int QUEUE_WORDS = 400;           // random steps are four times this

  descriptor_t        sent_descriptors[$];
  logic [QUEUE_WIDTH-1:0] sent_words[$];
  int descriptors_read = 0;
  int words_read = 0;
  bit queue_done = 1'b0;

  // DESCRIPTOR WRITER
  // Inputs change on the falling edge, away from the edge at which the gates open. One descriptor
  // at a time, with random gaps, so that the read side drains between writes.
  int descriptors_written = 0;

  always @(posedge core_clk) begin
    if (dd_wr_en && !dd_full) begin
      sent_descriptors.push_back(dd_wr_data);
      descriptors_written++;
    end
  end

  // The data changes right after the edge that takes it, and writes come back to back at
  // random, so that an entry whose gate opens late takes the wrong word.
  initial begin
    int offered = 0;
    wait (rst_core_n && rst_fab_n);
    repeat (8) @(negedge core_clk);
    while (descriptors_written < DESCRIPTORS) begin
      @(negedge core_clk);
      if (dd_wr_en && dd_full) begin
        continue;
      end
      if (offered < DESCRIPTORS && ($urandom_range(3) != 0)) begin
        dd_wr_en = 1'b1;
        dd_wr_data = descriptor_t'(pattern(offered));
        offered++;
      end else begin
        dd_wr_en = 1'b0;
        dd_wr_data = descriptor_t'({$urandom, $urandom});
      end
    end
    dd_wr_en = 1'b0;
  end

  // DESCRIPTOR READER
  always @(posedge fab_clk) begin
    if (rst_fab_n && dd_rd_valid && dd_rd_ready) begin
      if (sent_descriptors.size() == 0) begin
        fail("descriptor read with none written");
      end else begin
        if (dd_rd_data !== sent_descriptors[0]) begin
          fail($sformatf("descriptor %0d read %h, written %h", descriptors_read, dd_rd_data,
            sent_descriptors[0]));
        end
        void'(sent_descriptors.pop_front());
      end
      descriptors_read++;
    end
  end

  always @(negedge fab_clk) begin
    dd_rd_ready = rst_fab_n && ($urandom_range(2) != 0);
  end

  // QUEUE DRIVER
  // Sixteen pushes of ones, sixteen pops, the same with zeros, then random pushes and pops.
  task automatic queue_step(input bit push, input logic [QUEUE_WIDTH-1:0] data, input bit pop);
    @(negedge core_clk);
    queue_push = push;
    queue_data = data;
    queue_pop = pop;
  endtask

  initial begin
    wait (rst_core_n);
    repeat (4) @(posedge core_clk);
    for (int round = 0; round < 2; round++) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_step(1'b1, round == 0 ? '1 : '0, 1'b0);
      end
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_step(1'b0, '0, 1'b1);
      end
    end
    for (int step = 0; step < 4 * QUEUE_WORDS; step++) begin
      queue_step($urandom_range(1), QUEUE_WIDTH'($urandom), $urandom_range(1));
    end
    queue_step(1'b0, '0, 1'b0);
    @(negedge core_clk);
    while (queue_valid) begin
      queue_step(1'b0, '0, 1'b1);
    end
    queue_step(1'b0, '0, 1'b0);
    @(negedge core_clk);
    queue_done = 1'b1;
  end

  // QUEUE MODEL
  always @(posedge core_clk) begin
    if (rst_core_n) begin
      if (queue_pop && queue_valid) begin
        if (sent_words.size() == 0) begin
          fail("queue pop with nothing pushed");
        end else begin
          if (queue_head !== sent_words[0]) begin
            fail($sformatf("queue word %0d read %h, pushed %h", words_read, queue_head, sent_words[0]));
          end
          void'(sent_words.pop_front());
        end
        words_read++;
      end
      if (queue_push && (queue_count != QUEUE_DEPTH || (queue_pop && queue_valid))) begin
        sent_words.push_back(queue_data);
      end
    end
  end

  // RUN
  initial begin
    repeat (6) @(posedge core_clk);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    fork
      begin
        wait (descriptors_read == DESCRIPTORS && queue_done);
      end
      begin
        repeat (200000) @(posedge core_clk);
        $display("gated_storage: FAIL (watchdog, %0d descriptors, %0d left, and %0d words read)", descriptors_read, sent_descriptors.size(),
          words_read);
        $finish;
      end
    join_any
    if (errors == 0) begin
      $display("gated_storage: PASS (%0d descriptors, %0d queue words)", descriptors_read, words_read);
    end else begin
      $display("gated_storage: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
