diff -ruN a/tb/dipladenia_tb_pkg.sv b/tb/dipladenia_tb_pkg.sv
--- a/tb/dipladenia_tb_pkg.sv
+++ b/tb/dipladenia_tb_pkg.sv
@@ -45,6 +45,7 @@
     int last_burst_beats;
     logic all_beats_sent;
     logic first_beat_accepted;
+    logic by_data;                         // shares its addresses with other frames
     realtime first_beat_time;
     realtime last_beat_time;
 
@@ -59,6 +60,7 @@
       last_burst_beats = 0;
       all_beats_sent = 1'b0;
       first_beat_accepted = 1'b0;
+      by_data = 1'b0;
     endfunction
 
     function void add_candidate(frame_settings_t s);
@@ -129,7 +131,9 @@
 
   // WRITE SCOREBOARD
   // Bursts arrive in frame order. A frame that may drop ends at the first burst that is not its next
-  // one, and the bursts it wrote must then be a prefix of its own, the last one possibly short.
+  // one, and the bursts it wrote must then be a prefix of its own, the last one possibly short. Frames
+  // that share their addresses are told apart by their data, so a burst goes to such a frame only once
+  // the frame holds the pixels of the burst's first beat.
   class write_scoreboard;
     frame_record frames[$];
     int current;
@@ -161,6 +165,8 @@
 
     // Resolves an unresolved frame against a burst; returns 1 when the burst belongs to it.
     function logic try_frame(frame_record f, logic [39:0] addr, logic [255:0] data[$]);
+      if (f.resolved() && f.by_data)
+        return burst_matches(f, (f.chosen < 0) ? 0 : f.chosen, addr, data) && f.model.have_data(f.bursts_written, 0);
       if (f.resolved())
         return f.bursts_written < f.bursts_expected() && f.model.address(f.bursts_written) == addr;
       for (int c = 0; c < f.candidates.size(); c++)
diff -ruN a/tb/dipladenia_wb_cfg_status.svh b/tb/dipladenia_wb_cfg_status.svh
--- a/tb/dipladenia_wb_cfg_status.svh
+++ b/tb/dipladenia_wb_cfg_status.svh
@@ -0,0 +1,152 @@
+  // UPDATE_PENDING AFTER A CONFIGURATION RESET
+  // The old set waits in clk_core when rst_cfg_n drops its request. The new set is then written, and
+  // UPDATE and the first beat of the next frame start k clk_core cycles apart, so that the beat takes the
+  // old set before, in or after the cycle that copies the new one. UPDATE_PENDING read after that frame
+  // must be 1 if the frame ran with the old set and 0 if it ran with the new one, and a second frame
+  // must take the new set.
+  localparam int CFG_STATUS_STEPS = 48;
+  localparam int CFG_STATUS_PASSES = 2;
+  localparam int CFG_STATUS_AIMED = 24;    // trials aimed at the cycle that copies the new set
+
+  int cfg_status_new;
+  int cfg_status_old;
+  int cfg_status_meets[CFG_STATUS_STEPS];
+  int cfg_status_aim = -1;                 // k that puts the take in the copy's cycle, once seen
+
+  // COVERAGE PROBE
+  // The take and the copy are internal. A probe bound into this bench by the test's own build records
+  // the first cycle of each while armed, and without it the coverage check fails.
+  logic   copy_probe_present = 1'b0;
+  logic   copy_probe_armed = 1'b0;
+  longint copy_probe_cycle = 0;
+  longint copy_probe_take;                 // first take of the pending set, or -1
+  longint copy_probe_copy;                 // first copy of a requested set, or -1
+  int     copy_probe_meets;                // cycles with a take and a copy
+
+  task automatic cfg_status_trial(int k);
+    frame_settings_t old_set = plain_settings(SKID_WIDTH, 2, FORMAT_ARGB8888, 1'b0);
+    frame_settings_t new_set = plain_settings(SKID_WIDTH, 2, FORMAT_ARGB8888, 1'b0);
+    frame_record first;
+    frame_record second;
+    realtime start;
+    logic [31:0] status;
+    logic [31:0] after;
+    int old_written;
+    int new_written;
+
+    // Old set waiting in clk_core, its request dropped by rst_cfg_n
+    wait_update_taken();
+    load_settings(old_set);
+    wait_crossed();
+    pulse_reset(RESET_CFG);
+    repeat (4)
+      @(posedge clk_cfg);
+    write_settings(new_set);
+    software.pending = 1'b0;
+
+    // UPDATE, and the first beat k cycles after the write starts
+    first = new(software.frame_count, new_set, OUTCOME_EITHER);
+    first.add_candidate(old_set);
+    software.frame_count++;
+    scoreboard.add_frame(first);
+    aw_times.delete();
+    aw_addresses.delete();
+    start = $realtime;
+    copy_probe_take = -1;
+    copy_probe_copy = -1;
+    copy_probe_meets = 0;
+    copy_probe_armed = 1'b1;
+    fork
+      update();
+      begin
+        repeat (k + 1)
+          @(posedge clk_core);
+        stream_beats(first, -1);
+        stream_idle();
+      end
+    join
+    status_quiet(first);
+    copy_probe_armed = 1'b0;
+    reg_read(REG_STATUS, status);
+    old_written = bursts_at(old_set, start);
+    new_written = bursts_at(new_set, start);
+    if (copy_probe_meets > 0)
+      cfg_status_meets[k]++;
+    if (copy_probe_take >= 0 && copy_probe_copy >= 0)
+      cfg_status_aim = k + int'(copy_probe_copy - copy_probe_take);
+
+    // Second frame, with the new set
+    second = new(software.frame_count, new_set, OUTCOME_EITHER);
+    software.frame_count++;
+    scoreboard.add_frame(second);
+    start = $realtime;
+    @(posedge clk_core);
+    stream_beats(second, -1);
+    stream_idle();
+    status_quiet(second);
+    reg_read(REG_STATUS, after);
+
+    // STATUS against the frames
+    if (new_written == burst_count(new_set)) begin
+      cfg_status_new++;
+      if (status[0])
+        fail($sformatf("STATUS MISMATCH: k=%0d: the first frame took the set written after rst_cfg_n, and UPDATE_PENDING read 1",
+                       k));
+    end else if (old_written == burst_count(old_set)) begin
+      cfg_status_old++;
+      if (!status[0])
+        fail($sformatf("STATUS MISMATCH: k=%0d: UPDATE_PENDING read 0, but the first frame ran with the set from before rst_cfg_n",
+                       k));
+    end else
+      fail($sformatf("bench: k=%0d: the first frame wrote %0d bursts at the old set's base and %0d at the new one's", k,
+                     old_written, new_written));
+    new_written = bursts_at(new_set, start);
+    if (new_written != burst_count(new_set))
+      fail($sformatf("SET LOST: k=%0d: the second frame wrote %0d of %0d bursts at the base of the set written after rst_cfg_n",
+                     k, new_written, burst_count(new_set)));
+    if (after[0])
+      fail($sformatf("STATUS MISMATCH: k=%0d: UPDATE_PENDING still reads 1 after the second frame", k));
+
+    software.active_set = new_set;
+    software.pending = 1'b0;
+    software.status_unknown = 1'b0;
+  endtask
+
+  // TEST
+  task automatic test_cfg_reset_status();
+    string meets = "";
+    int aimed = 0;
+    int total = 0;
+    start_run(40.0);
+    u_memory.latency = 60.0;
+    u_memory.latency_jitter = 0.0;
+    quiet_ns = 60.0;
+    failure_limit = 500;
+    for (int pass = 0; pass < CFG_STATUS_PASSES; pass++)
+      for (int k = 0; k < CFG_STATUS_STEPS; k++)
+        cfg_status_trial(k);
+
+    // The copy's cycle drifts against the register clock, so each aimed trial corrects k by the
+    // distance from the take to the copy seen in the trial before.
+    while (aimed < CFG_STATUS_AIMED && cfg_status_aim >= 0) begin
+      cfg_status_trial((cfg_status_aim < CFG_STATUS_STEPS) ? cfg_status_aim : CFG_STATUS_STEPS - 1);
+      aimed++;
+    end
+
+    for (int k = 0; k < CFG_STATUS_STEPS; k++)
+      if (cfg_status_meets[k] > 0) begin
+        meets = $sformatf("%s %0d(%0d)", meets, k, cfg_status_meets[k]);
+        total += cfg_status_meets[k];
+      end
+    note($sformatf("coverage: k from 0 to %0d, %0d trials each and %0d aimed; the first frame ran with the new set in %0d and with the old one in %0d",
+                   CFG_STATUS_STEPS - 1, CFG_STATUS_PASSES, aimed, cfg_status_new, cfg_status_old));
+    note($sformatf("coverage: the first beat took the old set in the cycle that copied the new one in %0d trials, at k%s",
+                   total, meets));
+    if (cfg_status_new == 0 || cfg_status_old == 0)
+      fail("COVERAGE: the first frame was not seen to run with both sets");
+    if (!copy_probe_present)
+      fail("COVERAGE: no probe of the pending bank in this build");
+    else if (total == 0)
+      fail("COVERAGE: no first beat took the old set in the cycle that copied the new one");
+    check_image("configuration reset status");
+  endtask
diff -ruN a/tb/dipladenia_wb_core_status.svh b/tb/dipladenia_wb_core_status.svh
--- a/tb/dipladenia_wb_core_status.svh
+++ b/tb/dipladenia_wb_core_status.svh
@@ -0,0 +1,179 @@
+  // UPDATE_PENDING AFTER A CORE RESET
+  // A frame's first beat takes a set at clk_core edge 0, and a lone rst_core_n is asserted in cycle k
+  // after it. The next frame must agree with STATUS read after the clears: with UPDATE_PENDING set it
+  // takes the set, and with it clear it runs with the reset settings and writes nothing.
+  localparam int STATUS_FIRST = -3;
+  localparam int STATUS_LAST = 48;
+  localparam int STATUS_PASSES = 2;
+  localparam int STATUS_LEAD = 5;          // edges from the trial's start to the first beat's handshake
+  localparam realtime STATUS_READ_NS = 200.0;
+
+  int status_pending[STATUS_LAST - STATUS_FIRST + 1];
+  int status_trials[STATUS_LAST - STATUS_FIRST + 1];
+  int status_written;
+  int status_empty;
+
+  function automatic int bursts_at(frame_settings_t s, realtime after);
+    int count = 0;
+    foreach (aw_times[i])
+      if (aw_times[i] > after)
+        for (int k = 0; k < burst_count(s); k++)
+          if (aw_addresses[i] == burst_address(s, k))
+            count++;
+    return count;
+  endfunction
+
+  task automatic status_quiet(frame_record f);
+    realtime start = $realtime;
+    while (!(f.all_beats_sent && u_memory.idle() && !axi_awvalid && !axi_wvalid &&
+             $realtime - u_memory.last_activity >= 100.0 && $realtime - f.last_beat_time >= 100.0)) begin
+      if ($realtime - start > 20000.0) begin
+        fail("bench: no quiet after the frame that follows the reset");
+        break;
+      end
+      #(10.0);
+    end
+    scoreboard.settle();
+  endtask
+
+  task automatic status_trial(int k);
+    frame_settings_t s = plain_settings(SKID_WIDTH, 2, FORMAT_ARGB8888, 1'b0);
+    frame_record cut;
+    frame_record next;
+    realtime take;
+    realtime reset_at;
+    realtime read_at;
+    realtime phase = 0.2 + 0.01 * $urandom_range(60, 0);
+    logic [31:0] status;
+    logic [31:0] after;
+    int written;
+    int index = k - STATUS_FIRST;
+
+    // Set waiting in clk_core
+    wait_update_taken();
+    load_settings(s);
+    wait_crossed();
+    software.pending = 1'b0;
+    software.active_set = s;
+    clear_raised();
+    aw_times.delete();
+    aw_addresses.delete();
+    cut = stream_frame(s);
+
+    // First beat at edge 0, reset in cycle k
+    #(0.1 * $urandom_range(60, 0));
+    @(posedge clk_core);
+    take = $realtime + STATUS_LEAD * core_period;
+    reset_at = take + (k + phase) * core_period;
+    fork
+      begin
+        repeat (STATUS_LEAD - 1)
+          @(posedge clk_core);
+        stream_beats(cut, -1);
+        stream_idle();
+      end
+      begin
+        #(reset_at - $realtime);
+        while (at_edge(RESET_CORE))
+          #(0.001);
+        on_reset(RESET_CORE);
+        rst_core_n = 1'b0;
+        release_after(0, reset_length(0));
+      end
+    join
+    u_blender.abort = 1'b0;
+    if (k >= 0 && (!cut.first_beat_accepted || cut.first_beat_time < take - 0.1 || cut.first_beat_time > take + 0.1))
+      fail($sformatf("bench: k=%0d: the first beat was not accepted at the planned edge", k));
+    if (k < 0 && cut.first_beat_accepted)
+      fail($sformatf("bench: k=%0d: the first beat was accepted although rst_core_n came before it", k));
+    if (!cut.first_beat_accepted && scoreboard.frames.size() > scoreboard.current &&
+        scoreboard.frames[scoreboard.frames.size() - 1] == cut)
+      void'(scoreboard.frames.pop_back());
+
+    // STATUS once bl_ready is back
+    while (bl_ready !== 1'b1)
+      @(posedge clk_core);
+    #(STATUS_READ_NS);
+    read_at = $realtime;
+    reg_read(REG_STATUS, status);
+
+    // Next frame, with either set
+    next = new(software.frame_count, s, OUTCOME_EITHER);
+    next.add_candidate(reset_settings());
+    software.frame_count++;
+    scoreboard.add_frame(next);
+    @(posedge clk_core);
+    stream_beats(next, -1);
+    stream_idle();
+    status_quiet(next);
+    written = bursts_at(s, read_at);
+    reg_read(REG_STATUS, after);
+
+    // STATUS against the next frame
+    status_trials[index]++;
+    if (status[0]) begin
+      status_pending[index]++;
+      if (written != burst_count(s) || next.state != FRAME_WRITTEN || next.chosen != 0)
+        fail($sformatf("STATUS MISMATCH: k=%0d: UPDATE_PENDING read 1 after rst_core_n, and the next frame wrote %0d of %0d bursts at the set's base %h",
+                       k, written, burst_count(s), s.base));
+      else
+        status_written++;
+      if (after[0])
+        fail($sformatf("STATUS MISMATCH: k=%0d: UPDATE_PENDING still reads 1 after the next frame took the set", k));
+    end else begin
+      if (written != 0)
+        fail($sformatf("STATUS MISMATCH: k=%0d: UPDATE_PENDING read 0 after rst_core_n, but the next frame wrote %0d bursts at the set's base %h",
+                       k, written, s.base));
+      else
+        status_empty++;
+      if (after[0])
+        fail($sformatf("STATUS MISMATCH: k=%0d: UPDATE_PENDING reads 1 after the next frame, 0 before it", k));
+    end
+
+    // A set is taken again only if no beat took it. With k = 0 the reset comes within the cycle of the
+    // take, so either outcome is accepted there.
+    if (k < 0 && !status[0])
+      fail($sformatf("SET LOST: k=%0d: rst_core_n came before the first beat, and UPDATE_PENDING read 0", k));
+    if (k > 0 && status[0])
+      fail($sformatf("SET TAKEN AGAIN: k=%0d: a frame took the set %0d cycles before rst_core_n, and UPDATE_PENDING read 1",
+                     k, k));
+
+    software.active_set = (next.chosen == 0) ? s : reset_settings();
+    software.pending = 1'b0;
+    software.status_unknown = after[0];
+  endtask
+
+  // TEST
+  task automatic test_core_reset_status();
+    string pending = "";
+    string empty = "";
+    logic [31:0] id;
+    start_run(40.0);
+    u_memory.latency = 60.0;
+    u_memory.latency_jitter = 0.0;
+    quiet_ns = 60.0;
+    failure_limit = 500;
+    reg_read(REG_ID, id);
+    if (id !== ID_VALUE)
+      fail($sformatf("ID MISMATCH: ID reads %h, expected %h", id, ID_VALUE));
+
+    for (int pass = 0; pass < STATUS_PASSES; pass++)
+      for (int k = STATUS_FIRST; k <= STATUS_LAST; k++)
+        status_trial(k);
+
+    for (int k = STATUS_FIRST; k <= STATUS_LAST; k++) begin
+      int index = k - STATUS_FIRST;
+      if (status_pending[index] > 0)
+        pending = $sformatf("%s %0d(%0d)", pending, k, status_pending[index]);
+      if (status_pending[index] < status_trials[index])
+        empty = $sformatf("%s %0d(%0d)", empty, k, status_trials[index] - status_pending[index]);
+    end
+    note($sformatf("coverage: k from %0d to %0d, %0d trials each; UPDATE_PENDING read 1 at k%s", STATUS_FIRST,
+                   STATUS_LAST, STATUS_PASSES, pending));
+    note($sformatf("coverage: UPDATE_PENDING read 0 at k%s", empty));
+    note($sformatf("coverage: %0d next frames written at the set's base after UPDATE_PENDING 1, %0d with nothing written after UPDATE_PENDING 0",
+                   status_written, status_empty));
+    if (status_written == 0 || status_empty == 0)
+      fail("COVERAGE: the next frame was not seen both to take the set and to run with the reset settings");
+    check_image("core reset status");
+  endtask
diff -ruN a/tb/dipladenia_wb_queue_skid.svh b/tb/dipladenia_wb_queue_skid.svh
--- a/tb/dipladenia_wb_queue_skid.svh
+++ b/tb/dipladenia_wb_queue_skid.svh
@@ -0,0 +1,429 @@
+  // QUEUE SKID
+  // Frames of one line go back to back while AW is stalled, so that the frame queue fills and a first
+  // beat can be accepted in the cycles before bl_ready falls. With the panel off, every complete frame
+  // must be written.
+  localparam int SKID_WIDTH = 64;          // 32 beats, one burst
+  localparam int SKID_CYCLES = READY_SKID_BEATS + 1;  // edges from a beat to the latest fall it causes
+  localparam realtime SKID_STALL_NS = 3000.0;
+  localparam int SKID_STUCK_CYCLES = 200;
+  localparam int SKID_AFTER = 2;           // complete frames after the frame in the skid
+  localparam int SKID_KINDS = 6;
+  localparam int SKID_RANDOM_CASES = 16;
+
+  // BLENDER PORT
+  // The blender driver leaves a cycle between frames, so these tests drive its port themselves and
+  // present each beat in the cycle after the handshake of the one before. A core reset ends the stream.
+  task automatic stream_beats(frame_record f, int count);
+    frame_settings_t s = f.settings();
+    int line_beats = beats_per_line(s);
+    if (count < 0)
+      count = line_beats * int'(s.height);
+    for (int b = 0; b < count && !u_blender.abort; b++) begin
+      #(0.1);
+      u_blender.current_frame = f;
+      u_blender.current_beat_in_line = b % line_beats;
+      u_blender.bl_pixel = u_blender.make_beat(f.id, b / line_beats, b % line_beats);
+      u_blender.bl_sof = b == 0;
+      u_blender.bl_eol = b % line_beats == line_beats - 1;
+      u_blender.bl_valid = 1'b1;
+      u_blender.wait_accept();
+    end
+    f.all_beats_sent = 1'b1;
+  endtask
+
+  task automatic stream_idle();
+    #(0.1);
+    u_blender.bl_valid = 1'b0;
+    u_blender.bl_sof = 1'b0;
+    u_blender.bl_eol = 1'b0;
+  endtask
+
+  // All frames of a case share one set, so the scoreboard tells their bursts apart by data.
+  function automatic frame_record stream_frame(frame_settings_t s);
+    frame_record f = new(software.frame_count, s, OUTCOME_EITHER);
+    f.by_data = 1'b1;
+    software.frame_count++;
+    scoreboard.add_frame(f);
+    return f;
+  endfunction
+
+  // PORT RECORDS
+  realtime     ready_falls[$];             // clk_core edges at which bl_ready is first seen low
+  logic        ready_before = 1'b0;
+  logic        stream_watch = 1'b0;
+  realtime     aw_times[$];
+  logic [39:0] aw_addresses[$];
+  int          stream_raised[4];
+
+  always @(posedge clk_core) begin
+    if (stream_watch && rst_core_n === 1'b1 && ready_before === 1'b1 && bl_ready === 1'b0)
+      ready_falls.push_back($realtime);
+    ready_before = bl_ready;
+  end
+
+  always @(posedge clk_fab)
+    if (rst_fab_n === 1'b1 && axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
+      aw_times.push_back($realtime);
+      aw_addresses.push_back(axi_awaddr);
+    end
+
+  task automatic take_raised(output logic [3:0] bits);
+    logic [31:0] events;
+    reg_read(REG_EVENTS, events);
+    bits = events[3:0];
+    for (int b = 0; b < 4; b++)
+      if (bits[b])
+        stream_raised[b]++;
+    if (bits != 4'd0)
+      reg_write(REG_EVENTS, {28'd0, bits});
+  endtask
+
+  task automatic clear_raised();
+    logic [3:0] bits;
+    take_raised(bits);
+    stream_raised = '{0, 0, 0, 0};
+  endtask
+
+  // Waits until every frame is sent and AW and W have been still for a while. B responses may be held.
+  task automatic stream_quiet(frame_record frames[$], string what);
+    realtime start = $realtime;
+    forever begin
+      logic sent = 1'b1;
+      realtime last = u_memory.last_activity;
+      foreach (frames[i])
+        if (!frames[i].all_beats_sent)
+          sent = 1'b0;
+        else if (frames[i].last_beat_time > last)
+          last = frames[i].last_beat_time;
+      if (sent && u_memory.address_queue.size() == 0 && u_memory.beat_data.size() == 0 && !axi_awvalid &&
+          !axi_wvalid && $realtime - last >= 100.0)
+        break;
+      if ($realtime - start > 40000.0) begin
+        fail($sformatf("%s: frames still unsent or AXI busy after %0.0f ns", what, $realtime - start));
+        break;
+      end
+      #(10.0);
+    end
+  endtask
+
+  // One B response at a time, releasing the next only once the FRAME_DONE it raises has been read and
+  // cleared, so that every raise is counted.
+  task automatic release_responses(int count, logic pace, output int released, output int done);
+    released = 0;
+    done = 0;
+    while (released < count && u_memory.outstanding > 0) begin
+      int cycles = 0;
+      u_memory.b_stall_until = 0.0;
+      do begin
+        @(posedge clk_fab);
+        cycles++;
+      end while (!(axi_bvalid === 1'b1 && axi_bready === 1'b1) && cycles < 2000);
+      u_memory.b_stall_until = 1.0e12;
+      if (cycles >= 2000) begin
+        fail($sformatf("bench: no B response with %0d bursts outstanding", u_memory.outstanding));
+        break;
+      end
+      released++;
+      if (pace)
+        for (int read = 0; read < 10; read++) begin
+          logic [3:0] bits;
+          take_raised(bits);
+          if (bits[EV_FRAME_DONE]) begin
+            done++;
+            break;
+          end
+        end
+    end
+  endtask
+
+  // COVERAGE
+  // The frame queue is internal. A cut frame filled it when bl_ready fell within SKID_CYCLES of the cut
+  // frame's first beat, since its other beats open no entry. A complete frame whose first beat came
+  // after the cut frame's and before that fall started in the skid. Since bl_ready comes from a flop, a
+  // first beat in the cycle after the filling one always does; later ones do only if bl_ready falls late.
+  function automatic logic fills_queue(frame_record cut, frame_record whole = null);
+    if (!cut.first_beat_accepted || (whole != null && !whole.first_beat_accepted))
+      return 1'b0;
+    foreach (ready_falls[i])
+      if (ready_falls[i] > cut.first_beat_time + 0.5 * core_period &&
+          ready_falls[i] < cut.first_beat_time + (SKID_CYCLES + 0.5) * core_period &&
+          (whole == null || ready_falls[i] > whole.first_beat_time + 0.5 * core_period))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int cycles_between(realtime from, realtime to);
+    return int'((to - from) / core_period);
+  endfunction
+
+  // ONE CASE
+  // lengths[i] is the number of beats of frame i, or -1 for a complete frame. AW is released stall_ns
+  // after the first beat of the frame at watch (or once the stream is stuck), or at release_at when
+  // watch is negative. With count_from at 0 or more, the B responses are held, and from that burst on
+  // each FRAME_DONE is counted.
+  int skid_first_cut[SKID_KINDS] = '{1, 2, 3, 1, 2, 1};
+  int skid_second_cut[SKID_KINDS] = '{0, 0, 0, 1, 1, 3};
+  int skid_cases[SKID_KINDS];
+  int skid_fills[SKID_KINDS];              // cases in which a cut frame filled the queue
+  int skid_hits[SKID_KINDS];               // cases in which a complete frame started in the skid
+  int random_cases;
+  int random_frames;
+  int random_cut;
+  int random_fills;
+  int random_hits;
+  int low_threshold_cases;
+  realtime last_cut_start;
+  realtime next_whole_start;
+  logic    room_check = 1'b0;              // the case keeps the layout of the case before
+  logic    ready_at_start;
+  int      room_cases;
+
+  task automatic skid_case(frame_settings_t s, int lengths[$], int watch, realtime stall_ns, realtime release_at,
+                           int count_from, string what, output int fills, output int hits);
+    frame_record frames[$];
+    int complete = 0;
+    int bursts = 0;
+    int released;
+    int done;
+    logic cuts = 1'b0;
+    logic [3:0] bits;
+    fills = 0;
+    hits = 0;
+    foreach (lengths[i]) begin
+      frames.push_back(stream_frame(s));
+      if (lengths[i] < 0) begin
+        complete++;
+        bursts += frames[i].bursts_expected();
+      end else
+        cuts = 1'b1;
+    end
+
+    clear_raised();
+    ready_falls.delete();
+    aw_times.delete();
+    aw_addresses.delete();
+    u_memory.aw_ready_percent = 0;
+    if (count_from >= 0)
+      b_stall(1'b1);
+    stream_watch = 1'b1;
+    ready_at_start = bl_ready;
+    fork
+      begin
+        @(posedge clk_core);
+        foreach (frames[i])
+          stream_beats(frames[i], lengths[i]);
+        stream_idle();
+      end
+      begin
+        if (watch >= 0) begin
+          int stuck = 0;
+          while (!frames[watch].first_beat_accepted && stuck < SKID_STUCK_CYCLES) begin
+            @(posedge clk_core);
+            stuck = (bl_valid === 1'b1 && bl_ready === 1'b0) ? stuck + 1 : 0;
+          end
+          #(stall_ns);
+        end else
+          #(release_at);
+        u_memory.aw_ready_percent = 100;
+      end
+    join
+    stream_quiet(frames, what);
+    stream_watch = 1'b0;
+
+    // Responses, the counted ones paced
+    if (count_from >= 0) begin
+      int unused;
+      release_responses(count_from, 1'b0, released, unused);
+      #(200.0);
+      take_raised(bits);
+      release_responses(bursts, 1'b1, released, done);
+      b_stall(1'b0);
+    end
+    while (!u_memory.idle())
+      @(posedge clk_fab);
+    #(100.0);
+    take_raised(bits);
+    scoreboard.settle();
+
+    // Frames
+    foreach (frames[i]) begin
+      frame_record f = frames[i];
+      if (i > 0 && lengths[i] < 0 && lengths[i - 1] >= 0 && fills_queue(frames[i - 1], f))
+        hits++;
+      if (i > 0 && lengths[i] < 0 && lengths[i - 1] >= 0)
+        next_whole_start = f.first_beat_time;
+      if (lengths[i] >= 0) begin
+        if (fills_queue(f))
+          fills++;
+        last_cut_start = f.first_beat_time;
+        continue;
+      end
+      if (!f.first_beat_accepted)
+        fail($sformatf("FRAME LOST: %s: %s never started", what, f.name()));
+      else if (f.state != FRAME_WRITTEN) begin
+        string where = "";
+        if (i > 0 && frames[i - 1].first_beat_accepted)
+          where = $sformatf(", first beat in cycle %0d after the previous frame's", cycles_between(
+                            frames[i - 1].first_beat_time, f.first_beat_time));
+        foreach (ready_falls[k])
+          if (ready_falls[k] > f.first_beat_time) begin
+            where = $sformatf("%s, bl_ready low from cycle %0d after it", where, cycles_between(f.first_beat_time,
+                              ready_falls[k]));
+            break;
+          end
+        fail($sformatf("FRAME LOST: %s: %s is complete and wrote %0d of %0d bursts%s", what, f.name(),
+                       f.bursts_written, f.bursts_expected(), where));
+      end
+    end
+
+    // Ready with one frame queued
+    // The case starts on an empty queue and buffer, so nothing may hold bl_ready before the handshake
+    // of the second frame's first beat. A fall that this beat causes is seen one edge after it at the
+    // earliest.
+    if (room_check) begin
+      realtime second = frames[1].first_beat_accepted ? frames[1].first_beat_time : $realtime;
+      room_cases++;
+      if (ready_at_start !== 1'b1)
+        fail($sformatf("READY HELD: %s: bl_ready low at the start, with the queue empty", what));
+      else if (ready_falls.size() > 0 && ready_falls[0] <= second) begin
+        if (frames[0].first_beat_accepted && ready_falls[0] > frames[0].first_beat_time)
+          fail($sformatf("READY HELD: %s: bl_ready fell in cycle %0d of %s, the only frame in the queue", what,
+                         cycles_between(frames[0].first_beat_time, ready_falls[0]), frames[0].name()));
+        else
+          fail($sformatf("READY HELD: %s: bl_ready fell before the first beat of %s, with the queue empty", what,
+                         frames[0].name()));
+      end
+    end
+
+    if (aw_times.size() != bursts)
+      fail($sformatf("FRAME LOST: %s: %0d bursts issued for %0d complete frames of %0d bursts in all", what,
+                     aw_times.size(), complete, bursts));
+
+    // Events
+    if (count_from >= 0 && done != complete - count_from)
+      fail($sformatf("FRAME LOST: %s: FRAME_DONE raised %0d times for the last %0d complete frames", what, done,
+                     complete - count_from));
+    if (stream_raised[EV_AXI_ERROR] != 0 || (stream_raised[EV_FRAME_DONE] == 0) != (complete == 0) ||
+        (stream_raised[EV_GEOMETRY_ERROR] != 0) != cuts || (stream_raised[EV_FRAME_DROPPED] != 0) != cuts)
+      fail($sformatf("%s: FRAME_DONE, FRAME_DROPPED, AXI_ERROR and GEOMETRY_ERROR seen in %0d, %0d, %0d and %0d reads with %s cut frames",
+                     what, stream_raised[EV_FRAME_DONE], stream_raised[EV_FRAME_DROPPED], stream_raised[EV_AXI_ERROR],
+                     stream_raised[EV_GEOMETRY_ERROR], cuts ? "some" : "no"));
+  endtask
+
+  // DIRECTED CASES
+  // whole complete frames fill the drain FIFO and the queue, then frame X is cut after a few beats by
+  // the bl_sof of frame Y, or by that of X2, which Y cuts in turn. The number of whole frames is swept
+  // so that X's first beat takes the last entry of the queue in some case.
+  task automatic skid_directed(frame_settings_t s, int whole, int kind);
+    int lengths[$];
+    int fills;
+    int hits;
+    string what;
+    for (int i = 0; i < whole; i++)
+      lengths.push_back(-1);
+    lengths.push_back(skid_first_cut[kind]);
+    if (skid_second_cut[kind] > 0)
+      lengths.push_back(skid_second_cut[kind]);
+    for (int i = 0; i <= SKID_AFTER; i++)
+      lengths.push_back(-1);
+    what = (skid_second_cut[kind] > 0) ?
+           $sformatf("%0d whole frames, cuts after %0d and %0d beats", whole, skid_first_cut[kind], skid_second_cut[kind]) :
+           $sformatf("%0d whole frames, cut after %0d beats", whole, skid_first_cut[kind]);
+    skid_case(s, lengths, lengths.size() - SKID_AFTER - 1, SKID_STALL_NS, 0.0, whole, what, fills, hits);
+    skid_cases[kind]++;
+    if (fills > 0)
+      skid_fills[kind]++;
+    if (hits > 0)
+      skid_hits[kind]++;
+    if ($test$plusargs("skid_trace")) begin
+      string falls = "";
+      foreach (ready_falls[i])
+        falls = $sformatf("%s %0d", falls, cycles_between(last_cut_start, ready_falls[i]));
+      note($sformatf("trace %s: next frame's first beat in cycle %0d, bl_ready low from cycle%s after the last cut frame's first beat",
+                     what, cycles_between(last_cut_start, next_whole_start), falls));
+    end
+  endtask
+
+  // RANDOM CASES
+  // Cut frames of 1 to 3 beats among complete ones, AW released at a random time, and every other case
+  // at a threshold of 3 to 8 words. Each case has its own set, of one or two bursts a line.
+  task automatic skid_random(int index);
+    frame_settings_t s = plain_settings(($urandom_range(1, 0) == 1) ? 2 * SKID_WIDTH : SKID_WIDTH, 1,
+                                        FORMAT_ARGB8888, 1'b0);
+    int lengths[$];
+    int count = $urandom_range(20, 8);
+    int fills;
+    int hits;
+    if (index % 2 == 0) begin
+      s.threshold = 12'($urandom_range(8, 3));
+      low_threshold_cases++;
+    end
+    load_settings(s);
+    wait_crossed();
+    software.pending = 1'b0;
+    software.active_set = s;
+    for (int i = 0; i < count; i++)
+      if (i > 0 && i < count - 1 && lengths[i - 1] < 0 && $urandom_range(99, 0) < 35) begin
+        lengths.push_back($urandom_range(3, 1));
+        random_cut++;
+      end else if (i > 0 && i < count - 1 && $urandom_range(99, 0) < 15) begin
+        lengths.push_back($urandom_range(3, 1));
+        random_cut++;
+      end else
+        lengths.push_back(-1);
+    skid_case(s, lengths, -1, 0.0, 0.1 * $urandom_range(30000, 3000), -1,
+              $sformatf("random case %0d (%0d frames, %0d px, threshold %0d)", index, count, s.width, s.threshold),
+              fills, hits);
+    random_cases++;
+    random_frames += count;
+    random_fills += fills;
+    random_hits += hits;
+  endtask
+
+  // TEST
+  task automatic test_queue_skid();
+    frame_settings_t s;
+    string names[SKID_KINDS] = '{"cut after 1 beat", "cut after 2 beats", "cut after 3 beats",
+                                 "cuts after 1 and 1 beats", "cuts after 2 and 1 beats", "cuts after 1 and 3 beats"};
+    start_run(40.0);
+    u_memory.latency = 60.0;
+    u_memory.latency_jitter = 0.0;
+    quiet_ns = 60.0;
+    failure_limit = 500;
+
+    s = plain_settings(SKID_WIDTH, 1, FORMAT_ARGB8888, 1'b0);
+    load_settings(s);
+    wait_crossed();
+    software.pending = 1'b0;
+    software.active_set = s;
+
+    // The first case sets the write buffer's layout, and a random case may change it.
+    for (int whole = 10; whole <= 14; whole++)
+      for (int kind = 0; kind < SKID_KINDS; kind++) begin
+        skid_directed(s, whole, kind);
+        room_check = 1'b1;
+      end
+    room_check = 1'b0;
+    for (int index = 0; index < SKID_RANDOM_CASES; index++)
+      skid_random(index);
+    wait_update_taken();
+
+    // Every kind must fill the queue with a cut frame, and where the cut before the complete frame
+    // is a single beat, that frame must start in the skid.
+    for (int kind = 0; kind < SKID_KINDS; kind++) begin
+      int last_cut = (skid_second_cut[kind] > 0) ? skid_second_cut[kind] : skid_first_cut[kind];
+      note($sformatf("coverage %s: %0d cases, a cut frame filled the queue in %0d, a complete frame started in the skid in %0d",
+                     names[kind], skid_cases[kind], skid_fills[kind], skid_hits[kind]));
+      if (skid_fills[kind] == 0)
+        fail($sformatf("COVERAGE: %s: bl_ready never fell within %0d cycles of a cut frame's first beat", names[kind],
+                       SKID_CYCLES));
+      if (last_cut == 1 && skid_hits[kind] == 0)
+        fail($sformatf("COVERAGE: %s: no complete frame started in the skid of a bl_ready fall", names[kind]));
+    end
+    note($sformatf("coverage random: %0d cases (%0d at a threshold of 3 to 8 words), %0d frames, %0d cut, %0d cut frames filled the queue, %0d complete frames started in the skid",
+                   random_cases, low_threshold_cases, random_frames, random_cut, random_fills, random_hits));
+    note($sformatf("coverage one frame queued: bl_ready checked in %0d directed cases", room_cases));
+    if (room_cases == 0)
+      fail("COVERAGE: bl_ready was not checked with one frame queued");
+    check_image("queue skid");
+  endtask
diff -ruN a/tb/dipladenia_wb_tests.svh b/tb/dipladenia_wb_tests.svh
--- a/tb/dipladenia_wb_tests.svh
+++ b/tb/dipladenia_wb_tests.svh
@@ -482,6 +482,9 @@
   `include "dipladenia_wb_cases.svh"
   `include "dipladenia_wb_core_cut.svh"
   `include "dipladenia_wb_panel_clear.svh"
+  `include "dipladenia_wb_queue_skid.svh"
+  `include "dipladenia_wb_core_status.svh"
+  `include "dipladenia_wb_cfg_status.svh"
 
   // MAIN
   initial begin
@@ -505,6 +508,9 @@
       "settings":    test_settings();
       "core_reset_cut": test_core_reset_cut();
       "panel_clear": test_panel_clear();
+      "queue_skid":  test_queue_skid();
+      "core_reset_status": test_core_reset_status();
+      "cfg_reset_status": test_cfg_reset_status();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     end_run();
