// Unit test of the settings and event handshakes between clocks, with each reset alone and together.
module cfg_crossing_tb;
  import dipladenia_pkg::*;

  localparam int CFG_PERIOD = 5000;
  localparam int CORE_PERIOD = 943;
  localparam int FAB_PERIOD = 1250;

  // Bounds with no reset in the way, in ps.
  localparam longint SETTINGS_BOUND = 400000;
  localparam longint EVENT_BOUND = 200000;

  int   seed;
  bit   traffic = 1'b1;
  int   run_ns;
  int   reset_pct;
  int   errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL %0t ps: %s", $time, what);
      end
    end
  endtask

  // CLOCKS
  logic clk_cfg = 1'b0;
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;

  // Delays of a random length are built from 1 ps and 1 ns steps, which Verilator schedules statically.
  task automatic wait_ps(input int length);
    repeat (length / 1000) #1000;
    repeat (length % 1000) #1;
  endtask

  initial begin
    wait_ps($urandom_range(1, CFG_PERIOD));
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  initial begin
    wait_ps($urandom_range(1, CORE_PERIOD));
    forever begin
      #(CORE_PERIOD / 2) clk_core = 1'b1;
      #(CORE_PERIOD - CORE_PERIOD / 2) clk_core = 1'b0;
    end
  end

  initial begin
    wait_ps($urandom_range(1, FAB_PERIOD));
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  // RESETS
  logic rst_cfg_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic cfg_rst_n;
  logic core_rst_n;
  logic fab_rst_n;

  reset_sync u_cfg_reset (.clk (clk_cfg), .rst_async_n (rst_cfg_n), .rst_sync_n (cfg_rst_n));
  reset_sync u_core_reset (.clk (clk_core), .rst_async_n (rst_core_n), .rst_sync_n (core_rst_n));
  reset_sync u_fab_reset (.clk (clk_fab), .rst_async_n (rst_fab_n), .rst_sync_n (fab_rst_n));

  // DUT
  settings_t  soft_settings = '0;
  logic       update = 1'b0;
  logic       update_pending;
  logic       pending_valid;
  settings_t  pending_settings;
  logic       pending_take = 1'b0;
  logic [1:0] core_events = '0;
  logic [2:0] fab_events = '0;
  logic [1:0] core_delivered;
  logic [2:0] fab_delivered;

  settings_cdc u_settings (
    .cfg_clk          (clk_cfg),
    .cfg_rst_n        (cfg_rst_n),
    .soft_settings    (soft_settings),
    .update           (update),
    .update_pending   (update_pending),
    .core_clk         (clk_core),
    .core_rst_n       (core_rst_n),
    .pending_valid    (pending_valid),
    .pending_settings (pending_settings),
    .pending_take     (pending_take)
  );

  event_cdc #(.WIDTH (2)) u_core_events (
    .src_clk    (clk_core),
    .src_rst_n  (core_rst_n),
    .src_events (core_events),
    .cfg_clk    (clk_cfg),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_events (core_delivered)
  );

  event_cdc #(.WIDTH (3)) u_fab_events (
    .src_clk    (clk_fab),
    .src_rst_n  (fab_rst_n),
    .src_events (fab_events),
    .cfg_clk    (clk_cfg),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_events (fab_delivered)
  );

  // RESET HISTORY
  // Each bound is counted from the later of its start and the end of the last reset.
  longint last_reset_end = 0;
  bit     core_reset_since_take = 1'b0;

  function automatic longint later(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  // SETTINGS: REGISTER SIDE
  settings_t accepted[$];
  longint    pending_since = -1;

  function automatic settings_t random_settings();
    settings_t s;
    for (int i = 0; i < $bits(settings_t); i += 32) begin
      s = (s << 32) | $bits(settings_t)'($urandom);
    end
    return s;
  endfunction

  bit accepted_before = 1'b0;
  bit pending_before = 1'b0;

  always @(posedge clk_cfg) begin
    if (cfg_rst_n) begin
      // neither reset may raise UPDATE_PENDING by itself
      check(!update_pending || pending_before || accepted_before, "UPDATE_PENDING rose without an UPDATE");
      accepted_before = update && !update_pending;
      pending_before = update_pending;
      if (update && !update_pending) begin
        accepted.push_back(soft_settings);
      end
      if (update_pending) begin
        if (pending_since < 0) begin
          pending_since = $time;
        end
        check(longint'($time) - later(pending_since, last_reset_end) < SETTINGS_BOUND, "UPDATE_PENDING stuck");
      end else begin
        pending_since = -1;
      end
      update <= traffic && ($urandom_range(0, 99) < 15);
    end else begin
      update <= 1'b0;
      pending_since = -1;
      accepted_before = 1'b0;
      pending_before = 1'b0;
    end
    soft_settings <= random_settings();
  end

  // SETTINGS: CORE SIDE
  // Frames start at random; a frame start takes the pending bank when it is valid.
  int  last_taken = -1;
  int  taken_total = 0;
  bit  valid_before = 1'b0;
  bit  take_before = 1'b0;

  function automatic int find_set(input settings_t s, input int from);
    for (int k = (from < 0) ? 0 : from; k < accepted.size(); k++) begin
      if (accepted[k] == s) begin
        return k;
      end
    end
    return -1;
  endfunction

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      pending_take <= 1'b0;
      valid_before = 1'b0;
      take_before = 1'b0;
      core_reset_since_take = 1'b1;
    end else begin
      int k;
      // a pending set is one that software transferred, and not older than the last one taken
      if (pending_valid) begin
        k = find_set(pending_settings, last_taken);
        check(k >= 0, "pending bank holds a set that was never transferred");
        if (!valid_before || take_before) begin
          check(k > last_taken || core_reset_since_take, "an old set became pending again");
        end
      end
      if (valid_before && !pending_valid) begin
        check(take_before, "pending set vanished without a frame start");
      end
      if (pending_take && pending_valid) begin
        k = find_set(pending_settings, last_taken);
        check(k >= 0, "frame took a set that was never transferred");
        check(k > last_taken || (k == last_taken && core_reset_since_take), "frame took an old set");
        last_taken = (k > last_taken) ? k : last_taken;
        core_reset_since_take = 1'b0;
        taken_total++;
      end
      valid_before = pending_valid;
      take_before = pending_take && pending_valid;
      pending_take <= pending_valid && !pending_take && ($urandom_range(0, 99) < 5);
    end
  end

  // EVENTS
  // Each bit is raised again only after its delivery, so every raise is delivered exactly once
  // unless a reset intervenes: a source reset may lose it, a register-side reset may repeat it.
  localparam int BITS = 5;          // core bits 0 and 1, fab bits 2 to 4

  bit     waiting[BITS];
  bit     excused[BITS];
  longint raised_at[BITS];
  longint delivered_at[BITS];
  int     raised_total = 0;
  int     delivered_total = 0;

  task automatic raise(input int b);
    waiting[b] = 1'b1;
    raised_at[b] = $time;
    raised_total++;
  endtask

  always @(posedge clk_core) begin
    logic [1:0] pulse;
    pulse = '0;
    // the raw reset is also checked, in case it falls at this very edge
    if (core_rst_n && rst_core_n) begin
      for (int b = 0; b < 2; b++) begin
        if (traffic && !waiting[b] && $urandom_range(0, 99) < 2) begin
          pulse[b] = 1'b1;
          raise(b);
        end
      end
    end
    core_events <= pulse;
  end

  always @(posedge clk_fab) begin
    logic [2:0] pulse;
    pulse = '0;
    if (fab_rst_n && rst_fab_n) begin
      for (int b = 0; b < 3; b++) begin
        if (traffic && !waiting[2 + b] && $urandom_range(0, 99) < 2) begin
          pulse[b] = 1'b1;
          raise(2 + b);
        end
      end
    end
    fab_events <= pulse;
  end

  always @(posedge clk_cfg) begin
    logic [BITS-1:0] delivered;
    delivered = {fab_delivered, core_delivered};
    for (int b = 0; b < BITS; b++) begin
      if (delivered[b]) begin
        delivered_total++;
        delivered_at[b] = $time;
        if (waiting[b]) begin
          waiting[b] = 1'b0;
        end else begin
          check(excused[b], $sformatf("event bit %0d delivered without being raised", b));
          excused[b] = 1'b0;
        end
      end else if (waiting[b]) begin
        check(longint'($time) - later(raised_at[b], last_reset_end) < EVENT_BOUND, $sformatf("event bit %0d not delivered", b));
      end
    end
  end

  // A source reset may lose the bits in flight, and may catch a pulse driven just before it.
  task automatic excuse_source(input int first, input int count);
    for (int b = first; b < first + count; b++) begin
      if (waiting[b]) begin
        waiting[b] = 1'b0;
        excused[b] = 1'b1;
      end
    end
  endtask

  // A register-side reset may repeat a delivery that the source had not yet seen acknowledged.
  task automatic excuse_register_side();
    for (int b = 0; b < BITS; b++) begin
      if (longint'($time) - delivered_at[b] < 4 * CFG_PERIOD) begin
        excused[b] = 1'b1;
      end
    end
  endtask

  // RESET SEQUENCES
  // Each reset lasts its minimum of 4 cycles of its own clock, or a little more, at a random phase.
  task automatic pulse_resets(input bit cfg, input bit core, input bit fab);
    int length;
    length = 4 * CFG_PERIOD;
    if (!cfg) begin
      length = fab ? 4 * FAB_PERIOD : 4 * CORE_PERIOD;
    end
    length += $urandom_range(0, 1) * $urandom_range(0, CORE_PERIOD);
    if (cfg) begin
      rst_cfg_n = 1'b0;
      excuse_register_side();
    end
    if (core) begin
      rst_core_n = 1'b0;
      excuse_source(0, 2);
    end
    if (fab) begin
      rst_fab_n = 1'b0;
      excuse_source(2, 3);
    end
    wait_ps(length);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    // the synchronizers release on the second edge of the slowest clock that was reset
    last_reset_end = $time + 3 * CFG_PERIOD;
  endtask

  int lone_cfg = 0;
  int lone_core = 0;
  int lone_fab = 0;
  int together = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("run_ns=%d", run_ns)) begin
      run_ns = 400000;
    end
    if (!$value$plusargs("reset_pct=%d", reset_pct)) begin
      reset_pct = 50;
    end
    foreach (waiting[b]) begin
      waiting[b] = 1'b0;
      excused[b] = 1'b0;
      raised_at[b] = 0;
      delivered_at[b] = -1000000;
    end

    wait_ps(4 * CFG_PERIOD + 1234);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    last_reset_end = $time + 3 * CFG_PERIOD;

    while ($time < longint'(run_ns) * 1000) begin
      wait_ps($urandom_range(20000, 120000));
      if ($urandom_range(0, 99) < reset_pct) begin
        case ($urandom_range(0, 3))
          0: begin
            pulse_resets(1'b1, 1'b0, 1'b0);
            lone_cfg++;
          end
          1: begin
            pulse_resets(1'b0, 1'b1, 1'b0);
            lone_core++;
          end
          2: begin
            pulse_resets(1'b0, 1'b0, 1'b1);
            lone_fab++;
          end
          default: begin
            pulse_resets(1'b1, 1'b1, 1'b1);
            together++;
          end
        endcase
      end
    end

    // quiet end: every raised event and every transfer completes
    traffic = 1'b0;
    wait_ps(int'(EVENT_BOUND + SETTINGS_BOUND));
    foreach (waiting[b]) begin
      check(!waiting[b], $sformatf("event bit %0d still waiting at the end", b));
    end
    check(!update_pending, "UPDATE_PENDING high at the end");

    $display("FIGURE transfers %0d accepted, %0d taken", accepted.size(), taken_total);
    $display("FIGURE events %0d raised, %0d delivered", raised_total, delivered_total);
    $display("FIGURE resets %0d cfg, %0d core, %0d fab, %0d together", lone_cfg, lone_core, lone_fab, together);
    check(taken_total > 50 && delivered_total > 50, "too little traffic");
    if (errors == 0) begin
      $display("cfg_crossing: PASS");
      $finish;
    end else begin
      $fatal(1, "cfg_crossing: FAIL (%0d errors)", errors);
    end
  end

endmodule
