// Unit test of the register port: handshake timing, register map, clamps, events and interrupt.
module cfg_register_tb;
  import dipladenia_pkg::*;

  localparam int PERIOD = 5000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // DUT
  logic        cfg_req = 1'b0;
  logic        cfg_ack;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  settings_t   soft_settings;
  logic        update;
  logic        update_pending = 1'b0;
  logic [3:0]  event_set = '0;

  register_port dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr[15:2]),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_irq        (cfg_irq),
    .soft_settings  (soft_settings),
    .update         (update),
    .update_pending (update_pending),
    .event_set      (event_set)
  );

  // REFERENCE MODEL
  // Register values as software reads them, indexed by word address 0 to 31.
  logic [31:0] expected[32];
  logic [3:0]  events_model;
  logic [3:0]  enable_model;

  task automatic model_reset();
    foreach (expected[i]) begin
      expected[i] = '0;
    end
    expected[1] = {4'd0, 12'd1080, 5'd0, 7'd120, 4'd0};
    expected[4] = 32'h0000_1E00;
    expected[5] = 32'd64;
    expected[6] = 32'd3;
    expected[8] = 32'd1024;
    expected[12] = 32'd1024;
    expected[16] = 32'd1024;
    expected[31] = 32'h5742_0100;
    events_model = '0;
    enable_model = '0;
  endtask

  function automatic logic [31:0] stored(input int index, input logic [31:0] data);
    logic [31:0] value;
    value = '0;
    case (index)
      0: begin
        value[3:0] = data[3:0];
        value[6:4] = (data[6:4] > 3'd4) ? 3'd0 : data[6:4];
      end
      1: begin
        value[10:4] = (data[10:4] < 7'd4) ? 7'd4 : ((data[10:4] > 7'd120) ? 7'd120 : data[10:4]);
        value[27:16] = (data[27:16] == '0) ? 12'd1 : data[27:16];
      end
      2: value[31:8] = data[31:8];
      3: value[7:0] = data[7:0];
      4: value[23:8] = data[23:8];
      5: value[11:0] = (data[11:0] == '0) ? 12'd1 : ((data[11:0] > 12'd2048) ? 12'd2048 : data[11:0]);
      6: begin
        value[6:0] = data[6:0];
        value[11:8] = data[11:8];
      end
      default: begin
        if ((index >= 8 && index <= 16) || (index >= 17 && index <= 19)) begin
          value[11:0] = data[11:0];
        end
      end
    endcase
    return value;
  endfunction

  function automatic bit is_setting(input int index);
    return (index <= 6) || (index >= 8 && index <= 19);
  endfunction

  // The software copy seen on soft_settings must match what the registers read.
  function automatic settings_t settings_model();
    settings_t s;
    s.wb_enable = expected[0][0];
    s.panel_enable = expected[0][1];
    s.convert_enable = expected[0][2];
    s.tile_order = expected[0][3];
    s.format = expected[0][6:4];
    s.width16 = expected[1][10:4];
    s.height = expected[1][27:16];
    s.base = {expected[3][7:0], expected[2][31:8]};
    s.pitch = expected[4][23:8];
    s.threshold = expected[5][11:0];
    s.awcache = expected[6][3:0];
    s.awprot = expected[6][6:4];
    s.awqos = expected[6][11:8];
    for (int i = 0; i < 9; i++) begin
      s.coeff[i] = expected[8 + i][11:0];
    end
    for (int r = 0; r < 3; r++) begin
      s.offset[r] = expected[17 + r][11:0];
    end
    return s;
  endfunction

  // CYCLE CHECKS
  // rdata is zero while ack is low, the interrupt follows EVENTS and IRQ_ENABLE, UPDATE is a one-cycle
  // pulse, and ack follows req by 2 to 4 edges each way. Events may be aimed at the write cycle.
  int         update_pulses = 0;
  bit         event_at_write = 1'b0;
  logic [3:0] planned_events = '0;
  bit         req_before = 1'b0;
  bit         ack_before = 1'b0;
  int         req_change = 0;
  int         ack_rise_min = 99;
  int         ack_rise_max = 0;
  int         ack_fall_min = 99;
  int         ack_fall_max = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      events_model = '0;
      enable_model = '0;
      event_set <= '0;
      req_before = 1'b0;
      ack_before = 1'b0;
    end else begin
      if (!cfg_ack) begin
        check(cfg_rdata == '0, "rdata not zero while ack is low");
      end
      check(cfg_irq == |(events_model & enable_model), "cfg_irq does not follow EVENTS and IRQ_ENABLE");
      check(dut.events_q == events_model, "EVENTS differ from the model");
      check(soft_settings == settings_model(), "soft_settings differ from the registers");
      if (update) begin
        update_pulses++;
      end

      // handshake timing, counted in edges between the sampled changes
      if (cfg_ack != ack_before) begin
        if (cfg_ack) begin
          ack_rise_min = (cycle - req_change < ack_rise_min) ? cycle - req_change : ack_rise_min;
          ack_rise_max = (cycle - req_change > ack_rise_max) ? cycle - req_change : ack_rise_max;
        end else begin
          ack_fall_min = (cycle - req_change < ack_fall_min) ? cycle - req_change : ack_fall_min;
          ack_fall_max = (cycle - req_change > ack_fall_max) ? cycle - req_change : ack_fall_max;
        end
      end
      if (cfg_req != req_before) begin
        req_change = cycle;
      end
      req_before = cfg_req;
      ack_before = cfg_ack;

      // model of the registers for the cycle that ends at this edge
      if (dut.write_access && cfg_addr[15:7] == '0 && is_setting(int'(cfg_addr[6:2]))) begin
        expected[cfg_addr[6:2]] = stored(int'(cfg_addr[6:2]), cfg_wdata);
      end
      if (dut.write_access && cfg_addr[15:2] == 14'd25) begin
        events_model = events_model & ~cfg_wdata[3:0];
      end
      events_model = events_model | event_set;
      if (dut.write_access && cfg_addr[15:2] == 14'd26) begin
        enable_model = cfg_wdata[3:0];
      end

      // events for the next cycle: the write cycle follows the edge at which req has aged two cycles
      if (event_at_write && dut.req_age[0] && !dut.req_age[1]) begin
        event_set <= planned_events;
        event_at_write = 1'b0;
      end else if (!event_at_write && $urandom_range(0, 99) < 3) begin
        event_set <= 4'($urandom_range(1, 15));
      end else begin
        event_set <= '0;
      end
    end
  end

  // MASTER

  // Inputs change 1 ps after an edge, as if driven by flops of the master.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge clk);
    #1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'($urandom);
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!cfg_ack && waited < 20);
    check(cfg_ack, "no ack");
    read_data = cfg_rdata;
    repeat ($urandom_range(0, 3)) begin
      @(posedge clk);
      #1;
      check(cfg_ack && cfg_rdata == read_data, "ack or rdata changed while req is high");
    end
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (cfg_ack && waited < 20);
    check(!cfg_ack, "ack stuck high");
    cfg_write = 1'($urandom);
    cfg_addr = 16'($urandom);
    repeat ($urandom_range(0, 2)) @(posedge clk);
  endtask

  task automatic write_register(input int index, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, 16'(index * 4) | 16'($urandom_range(0, 3)), data, ignored);
  endtask

  task automatic read_register(input int index);
    logic [31:0] value;
    logic [31:0] want;
    access(1'b0, 16'(index * 4) | 16'($urandom_range(0, 3)), '0, value);
    case (index)
      24: want = {31'd0, update_pending};
      25: want = {28'd0, events_model};
      26: want = {28'd0, enable_model};
      default: want = expected[index];
    endcase
    // EVENTS can only gain bits between the read cycle and now.
    if (index == 25) begin
      check((value[3:0] & ~events_model) == '0 && value[31:4] == '0, $sformatf("EVENTS read %h", value));
    end else begin
      check(value == want, $sformatf("register %0d read %h, expected %h", index * 4, value, want));
    end
  endtask

  // RUN
  int seed;
  logic [15:0] unlisted[9] = '{16'h001C, 16'h0054, 16'h0058, 16'h005C, 16'h006C, 16'h0078, 16'h0080, 16'h8000, 16'hFFFC};

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_reset();
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Reset values, every word address.
    for (int i = 0; i < 32; i++) begin
      read_register(i);
    end

    // Writes with clamps, then read back.
    for (int round = 0; round < 300; round++) begin
      int index;
      logic [31:0] data;
      index = $urandom_range(0, 19);
      data = $urandom;
      case ($urandom_range(0, 6))
        0: data[10:4] = 7'($urandom_range(0, 5));
        5: data[10:4] = 7'($urandom_range(118, 127));
        1: data[27:16] = 12'($urandom_range(0, 2));
        2: data[11:0] = 12'($urandom_range(0, 2));
        3: data[11:0] = 12'($urandom_range(2046, 2050));
        4: data[6:4] = 3'($urandom_range(3, 7));
        default: begin
        end
      endcase
      if (index != 7) begin
        write_register(index, data);
      end
      read_register($urandom_range(0, 31));
    end
    for (int i = 0; i < 32; i++) begin
      read_register(i);
    end

    // Unlisted addresses, also above the map, read 0 and change nothing.
    foreach (unlisted[i]) begin
      access(1'b1, unlisted[i], 32'hFFFF_FFFF, value);
      access(1'b0, unlisted[i], '0, value);
      check(value == '0, $sformatf("unlisted address %h read %h", unlisted[i], value));
    end
    for (int i = 0; i < 32; i++) begin
      read_register(i);
    end

    // UPDATE: one pulse for a write of 1, none for a write of 0, reads 0, STATUS follows update_pending.
    update_pulses = 0;
    write_register(20, 32'h0000_0001);
    check(update_pulses == 1, $sformatf("%0d update pulses for one UPDATE", update_pulses));
    write_register(20, 32'hFFFF_FFFE);
    check(update_pulses == 1, "update pulse for a write of 0");
    read_register(20);
    update_pending = 1'b1;
    read_register(24);
    update_pending = 1'b0;
    read_register(24);

    // EVENTS and IRQ_ENABLE, with an event in the cycle of its clear.
    write_register(26, 32'h0000_000F);
    for (int round = 0; round < 40; round++) begin
      logic [3:0] clear_bits;
      clear_bits = 4'($urandom);
      planned_events = ($urandom_range(0, 1) == 1) ? clear_bits : 4'($urandom);
      event_at_write = 1'b1;
      access(1'b1, 16'h0064, {28'd0, clear_bits}, value);
      read_register(25);
      write_register(26, 32'($urandom_range(0, 15)));
    end

    // Reset during an access: ack low at the first edge in reset, registers back to reset values.
    write_register(0, 32'h0000_0033);
    @(posedge clk);
    #1;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 16'h0000;
    repeat (5) @(posedge clk);
    #1;
    check(cfg_ack && cfg_rdata == 32'h0000_0033, "read before the reset");
    #(PERIOD / 4);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check(!cfg_ack && cfg_rdata == '0 && !cfg_irq, "outputs not low at the first edge in reset");
    cfg_req = 1'b0;
    repeat (4) @(posedge clk);
    model_reset();
    rst_n = 1'b1;
    for (int i = 0; i < 32; i++) begin
      read_register(i);
    end

    $display("FIGURE ack_rise_cycles %0d to %0d", ack_rise_min, ack_rise_max);
    $display("FIGURE ack_fall_cycles %0d to %0d", ack_fall_min, ack_fall_max);
    check(ack_rise_min >= 2 && ack_rise_max <= 4, "ack rise outside 2 to 4 cycles");
    check(ack_fall_min >= 2 && ack_fall_max <= 4, "ack fall outside 2 to 4 cycles");
    if (errors == 0) begin
      $display("cfg_register: PASS");
      $finish;
    end else begin
      $fatal(1, "cfg_register: FAIL (%0d errors)", errors);
    end
  end

endmodule
