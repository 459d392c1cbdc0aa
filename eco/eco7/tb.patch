diff -ruN a/tb/dipladenia_wb_restart_empty.svh b/tb/dipladenia_wb_restart_empty.svh
--- a/tb/dipladenia_wb_restart_empty.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/dipladenia_wb_restart_empty.svh	2026-12-29 16:00:50.846270727 +0000
@@ -0,0 +1,220 @@
+  // RESTART ON AN EMPTY BUFFER
+  // Live frames of one layout leave the write buffer empty. A live first beat of another layout then
+  // restarts the layout, and after cut beats a second first beat of that layout cuts its frame. Nothing
+  // waits for the buffer, so the frame of the second first beat and the one after it must be written.
+  localparam int EMPTY_FIRST_WIDTH = 64;
+  localparam int EMPTY_WIDTH = 160;
+  localparam int EMPTY_LINES = 2;
+  localparam int EMPTY_LAST_CUT = 8;       // beats of the cut frame, swept from 1
+  localparam realtime EMPTY_DRAIN_NS = 2000.0;
+
+  // COVERAGE
+  int empty_trials[2];                     // by bits per pixel: 32, 16
+  int empty_written[2];                    // frames after the cut written whole
+  int empty_segments;                      // cut frames that wrote a whole segment
+
+  function automatic frame_settings_t empty_settings(logic [2:0] format);
+    frame_settings_t s = plain_settings(EMPTY_FIRST_WIDTH, 1, format, 1'b0);
+    s.panel_enable = 1'b1;
+    s.threshold = 12'd1;
+    return s;
+  endfunction
+
+  function automatic frame_settings_t empty_other_layout(frame_settings_t s);
+    s.width = 12'(EMPTY_WIDTH);
+    s.height = 12'(EMPTY_LINES);
+    s.pitch = 24'((line_bytes(s) + 255) / 256 * 256);
+    return with_base(s);
+  endfunction
+
+  task automatic empty_expect_whole(frame_record f, int cut, string what);
+    if (!f.first_beat_accepted)
+      fail($sformatf("bench: %s: %s was never accepted", what, f.name()));
+    else if (f.state == FRAME_DROPPED && f.bursts_written == 0)
+      fail($sformatf("LIVE FRAME REFUSED: %s: live %s, started on an empty buffer %0d beats after a layout restart, was dropped with nothing written",
+                     what, f.name(), cut));
+    else if (f.state != FRAME_WRITTEN)
+      fail($sformatf("FRAME LOST: %s: live %s wrote %0d of %0d bursts", what, f.name(), f.bursts_written,
+                     f.bursts_expected()));
+  endtask
+
+  // ONE TRIAL
+  task automatic empty_trial(logic [2:0] format, int cut_beats);
+    frame_settings_t first_set = empty_settings(format);
+    frame_settings_t other_set = empty_other_layout(first_set);
+    string what = $sformatf("empty buffer, %0d bpp, cut after %0d beats", bits_per_pixel(format), cut_beats);
+    int bpp16 = (bits_per_pixel(format) == 16) ? 1 : 0;
+    frame_record first_frames[$];
+    frame_record after[$];
+    frame_record cut;
+    frame_record next;
+    frame_record last;
+    logic [3:0] bits;
+    int counted;
+    int cycles;
+
+    // Two frames of the first layout
+    wait_update_taken();
+    change_load(first_set);
+    clear_raised();
+    aw_times.delete();
+    change_streamed = 1'b0;
+    b_stall(1'b1);
+    first_frames.push_back(stream_frame(first_set));
+    first_frames.push_back(stream_frame(first_set));
+    @(posedge clk_core);
+    foreach (first_frames[i])
+      stream_beats(first_frames[i], -1);
+    stream_idle();
+    change_streamed = 1'b1;
+    release_counted(first_frames, what, counted);
+    b_stall(1'b0);
+    sets_quiet(what);
+    take_raised(bits);
+    foreach (first_frames[i])
+      if (first_frames[i].state != FRAME_WRITTEN)
+        fail($sformatf("FRAME LOST: %s: live %s of the first layout wrote %0d of %0d bursts", what,
+                       first_frames[i].name(), first_frames[i].bursts_written, first_frames[i].bursts_expected()));
+    if (counted != first_frames.size() || stream_raised[EV_FRAME_DONE] != counted || stream_raised[EV_FRAME_DROPPED] != 0 ||
+        stream_raised[EV_GEOMETRY_ERROR] != 0 || stream_raised[EV_AXI_ERROR] != 0)
+      fail($sformatf("%s: frames of the first layout: FRAME_DONE for %0d of %0d, raised in %0d reads, FRAME_DROPPED in %0d, GEOMETRY_ERROR in %0d, AXI_ERROR in %0d",
+                     what, counted, first_frames.size(), stream_raised[EV_FRAME_DONE], stream_raised[EV_FRAME_DROPPED],
+                     stream_raised[EV_GEOMETRY_ERROR], stream_raised[EV_AXI_ERROR]));
+    #(EMPTY_DRAIN_NS);
+
+    // The other layout: a cut frame, then two whole frames, beat after beat
+    change_load(other_set);
+    clear_raised();
+    aw_times.delete();
+    change_streamed = 1'b0;
+    b_stall(1'b1);
+    cut = stream_frame(other_set);
+    next = stream_frame(other_set);
+    last = stream_frame(other_set);
+    after.push_back(next);
+    after.push_back(last);
+    @(posedge clk_core);
+    stream_span(cut, 0, cut_beats);
+    cut.all_beats_sent = 1'b1;
+    stream_beats(next, -1);
+    stream_beats(last, -1);
+    stream_idle();
+    change_streamed = 1'b1;
+    release_counted(after, what, counted);
+    b_stall(1'b0);
+    sets_quiet(what);
+    take_raised(bits);
+
+    // Frames
+    cycles = (cut.first_beat_accepted && next.first_beat_accepted) ?
+             cycles_between(cut.first_beat_time, next.first_beat_time) : -1;
+    if (cycles != cut_beats)
+      fail($sformatf("PANEL HELD: %s: the second first beat was accepted %0d cycles after the first, with %0d beats between presented back to back",
+                     what, cycles, cut_beats - 1));
+    if (!cut.first_beat_accepted || cut.model.beats.size() != cut_beats || cut.state != FRAME_DROPPED ||
+        cut.written_beats() > cut_frame_beats(other_set, cut_beats))
+      fail($sformatf("%s: %s, cut after %0d beats, was not dropped (%0d beats accepted, %0d AXI beats written, at most %0d allowed)",
+                     what, cut.name(), cut_beats, cut.model.beats.size(), cut.written_beats(),
+                     cut_frame_beats(other_set, cut_beats)));
+    empty_expect_whole(next, cut_beats, what);
+    empty_expect_whole(last, cut_beats, what);
+    if (aw_times.size() != cut.bursts_written + next.bursts_written + last.bursts_written)
+      fail($sformatf("STRAY BURST: %s: %0d bursts issued, %0d written by the frames", what, aw_times.size(),
+                     cut.bursts_written + next.bursts_written + last.bursts_written));
+
+    // Events
+    if (stream_raised[EV_GEOMETRY_ERROR] == 0 || stream_raised[EV_FRAME_DROPPED] == 0 || stream_raised[EV_AXI_ERROR] != 0)
+      fail($sformatf("%s: GEOMETRY_ERROR raised in %0d reads, FRAME_DROPPED in %0d, AXI_ERROR in %0d", what,
+                     stream_raised[EV_GEOMETRY_ERROR], stream_raised[EV_FRAME_DROPPED], stream_raised[EV_AXI_ERROR]));
+    if (counted != after.size() || stream_raised[EV_FRAME_DONE] != counted)
+      fail($sformatf("FRAME_DONE: %s: raised in %0d reads, for %0d of the %0d frames after the cut", what,
+                     stream_raised[EV_FRAME_DONE], counted, after.size()));
+
+    // Coverage
+    empty_trials[bpp16]++;
+    foreach (after[i])
+      if (after[i].state == FRAME_WRITTEN)
+        empty_written[bpp16]++;
+    if (cut.bursts_written > 0)
+      empty_segments++;
+    if ($test$plusargs("restart_trace"))
+      note($sformatf("trace %s: cut frame %s with %0d AXI beats, then %s and %s", what, cut.state.name(),
+                     cut.written_beats(), next.state.name(), last.state.name()));
+  endtask
+
+  // WAITING RESTART
+  // The restart trick of the live restart test: X takes a panel-off set of a new layout while wide
+  // frames fill the buffer with AXI stalled, and L, one to three beats later, takes the live set of the
+  // same layout or X's. A live L whose first beat is accepted before AXI is released must be refused.
+  int waiting_trials;
+  int waiting_refused[RESTART_OFFSETS + 1];  // live L behind X's waiting restart, by offset
+  int waiting_other;                         // live L behind a live X, refused for another layout
+  int waiting_late;                          // live L accepted once AXI was released
+
+  task automatic waiting_trial(restart_plan_t plan);
+    frame_record cut;
+    frame_record second;
+    string what = {"waiting restart, ", restart_name(plan)};
+
+    restart_trial(plan, what);
+    cut = restart_cut;
+    second = restart_second;
+    waiting_trials++;
+    if (!second.settings().panel_enable)
+      return;
+    if (second.first_beat_time >= cut.first_beat_time + RESTART_STALL_NS) begin
+      waiting_late++;
+      return;
+    end
+    if (second.state != FRAME_DROPPED || second.bursts_written != 0)
+      fail($sformatf("LIVE FRAME ACCEPTED: %s: live %s started %0d beats after %s, which %s, and wrote %0d of %0d bursts",
+                     what, second.name(), plan.offset, cut.name(),
+                     cut.settings().panel_enable ? "held another layout" : "waits for the buffer to drain",
+                     second.bursts_written, second.bursts_expected()));
+    if (cut.settings().panel_enable)
+      waiting_other++;
+    else
+      waiting_refused[plan.offset]++;
+  endtask
+
+  // TEST
+  task automatic test_restart_empty();
+    restart_plan_t plans[$];
+    logic [31:0] id;
+    string refused = "";
+    start_run(40.0);
+    u_memory.latency = 60.0;
+    u_memory.latency_jitter = 0.0;
+    quiet_ns = 60.0;
+    failure_limit = 200;
+    restart_frames_from = scoreboard.frames.size();
+    restart_bursts_on = 1'b1;
+    reg_read(REG_ID, id);
+    if (id !== ID_VALUE)
+      fail($sformatf("ID MISMATCH: ID reads %h, expected %h", id, ID_VALUE));
+
+    for (int cut = 1; cut <= EMPTY_LAST_CUT; cut++)
+      empty_trial(FORMAT_ARGB8888, cut);
+    for (int cut = 1; cut <= EMPTY_LAST_CUT; cut++)
+      empty_trial(FORMAT_RGB565, cut);
+
+    for (int offset = 1; offset <= RESTART_OFFSETS; offset++)
+      for (int delay = RESTART_FIRST_DELAY - offset; delay <= RESTART_LAST_DELAY - 2; delay++)
+        plans.push_back(restart_plan(FORMAT_ARGB8888, 0, offset, delay));
+    plans.push_back(restart_plan(FORMAT_RGB565, 0, 2, RESTART_LAST_DELAY - 3));
+    plans.push_back(restart_plan(FORMAT_RGB565, 0, 3, RESTART_LAST_DELAY - 3));
+    foreach (plans[i])
+      waiting_trial(plans[i]);
+    wait_update_taken();
+
+    note($sformatf("coverage empty buffer: %0d trials at 32 bpp and %0d at 16 bpp, frames after the cut written %0d and %0d, cut frames with a whole segment written %0d",
+                   empty_trials[0], empty_trials[1], empty_written[0], empty_written[1], empty_segments));
+    for (int offset = 1; offset <= RESTART_OFFSETS; offset++)
+      refused = $sformatf("%s %0d(%0d)", refused, offset, waiting_refused[offset]);
+    note($sformatf("coverage waiting restart: %0d trials, live L refused behind X's wait by offset%s, behind a live X %0d, accepted after AXI was released %0d",
+                   waiting_trials, refused, waiting_other, waiting_late));
+    for (int offset = 1; offset <= RESTART_OFFSETS; offset++)
+      if (waiting_refused[offset] == 0)
+        fail($sformatf("COVERAGE: no live L %0d beats after X found X's restart waiting", offset));
+    check_image("restart empty");
+  endtask
diff -ruN a/tb/dipladenia_wb_tests.svh b/tb/dipladenia_wb_tests.svh
--- a/tb/dipladenia_wb_tests.svh	2026-12-29 15:21:45.574036794 +0000
+++ b/tb/dipladenia_wb_tests.svh	2026-12-29 15:21:45.721232934 +0000
@@ -487,6 +487,7 @@
   `include "dipladenia_wb_cfg_status.svh"
   `include "dipladenia_wb_ready_change.svh"
   `include "dipladenia_wb_restart_live.svh"
+  `include "dipladenia_wb_restart_empty.svh"
 
   // MAIN
   initial begin
@@ -518,6 +519,7 @@
       "ready_sets":  test_ready_sets();
       "restart_live": test_restart_live();
       "restart_chain": test_restart_chain();
+      "restart_empty": test_restart_empty();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     end_run();
