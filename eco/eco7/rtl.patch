diff -ruN a/rtl/frame_admission.sv b/rtl/frame_admission.sv
--- a/rtl/frame_admission.sv	2026-12-29 15:15:48.523581371 +0000
+++ b/rtl/frame_admission.sv	2026-12-29 15:15:53.019684264 +0000
@@ -81,6 +81,7 @@
   logic [6:0]  layout_tiles;
   logic        layout_bpp16;
   logic        restart_pending;
+  logic        restart_waits;              // a pending restart waits for data to leave the buffer
   logic [3:0]  pending_words;              // reserved while the restart is pending
   logic        cut_pending;                // tile frame cut, its complete tiles still draining
   logic        clear_seen;                 // a clear that is already high after reset is our own
@@ -159,10 +160,11 @@
   // and wait in the buffer; only a clear asked by the AXI side empties the buffer and drops
   // frames.
   //
-  // A frame with the panel live is refused while a restart is pending: the writer waits at the
-  // restart until the buffer is empty, and the frame's beats are never held, so its words could
-  // not wait behind it. Only the words of beats that are kept reach the writer's queues, so a
-  // refused or cut frame puts nothing behind the restart.
+  // A frame with the panel live is refused while a restart that was taken with data in the
+  // buffer is pending: the writer waits at that restart until the buffer is empty, and the
+  // frame's beats are never held, so its words could not wait behind it. A restart taken on an
+  // empty buffer is done within a few cycles and refuses nothing. Only the words of beats that
+  // are kept reach the writer's queues, so a refused or cut frame puts nothing behind a restart.
   //
   // A first beat with the panel off that is followed at once by another first beat starts a
   // frame that the next beat cuts. Such a beat is refused where it would take the fifth entry,
@@ -177,7 +179,7 @@
                 | cut_pending
                 | cut_tile
                 | frames_full
-                | (panel_live & (restart_pending | (layout_change ? !buffer_empty : no_word)))
+                | (panel_live & (restart_waits | (layout_change ? !buffer_empty : no_word)))
                 | (!panel_live & doomed);
   assign accept = sof & beat_wb & !refuse;
   assign restart = accept & (layout_change | no_word);
@@ -195,6 +197,11 @@
   assign last_restart = (write_epoch == epoch);
   assign pending_next = restart | (restart_pending & !(restart_done & last_restart) & !clear_start);
 
+  // A restart taken behind a waiting one waits as well.
+  logic waits_next;
+
+  assign waits_next = pending_next & (restart ? (!buffer_empty | restart_waits) : restart_waits);
+
   // Words reserved while a restart is pending are counted aside and subtracted when the
   // new layout loads the count, because the count still holds the old layout until then.
   assign rebase = accept & !restart;
@@ -238,6 +245,7 @@
       layout_tiles <= '0;
       layout_bpp16 <= 1'b0;
       restart_pending <= 1'b0;
+      restart_waits <= 1'b0;
       cut_pending <= 1'b0;
       clear_seen <= 1'b1;
       flushing <= 1'b0;
@@ -248,6 +256,7 @@
     end else begin
       writing <= writing_next;
       restart_pending <= pending_next;
+      restart_waits <= waits_next;
       clear_seen <= link_clear;
       flushing <= link_clear & (flushing | clear_start);
       if (restart) begin
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv	2026-12-29 15:15:48.524451650 +0000
+++ b/rtl/register_port.sv	2026-12-29 15:15:55.880551606 +0000
@@ -39,11 +39,12 @@
   localparam logic [4:0] REG_IRQ_ENABLE = 5'd26;
   localparam logic [4:0] REG_ID         = 5'd31;
 
-  // ID: [31:16] block code 0x5742, [15:8] release, [7:0] revision. Release 2.6 reads release
-  // 2, revision 6; release 2.5 reads 0x5742_0205, release 2.4 reads 0x5742_0204, release 2.3
-  // reads 0x5742_0203, releases 2.1 and 2.2 read 0x5742_0201, release 2.0 reads 0x5742_0200,
-  // release 1.3 reads 0x5742_0103 and releases 1.0 to 1.2 read 0x5742_0100.
-  localparam logic [31:0] BLOCK_ID = 32'h5742_0206;
+  // ID: [31:16] block code 0x5742, [15:8] release, [7:0] revision. Release 2.7 reads release
+  // 2, revision 7; release 2.6 reads 0x5742_0206, release 2.5 reads 0x5742_0205, release 2.4
+  // reads 0x5742_0204, release 2.3 reads 0x5742_0203, releases 2.1 and 2.2 read 0x5742_0201,
+  // release 2.0 reads 0x5742_0200, release 1.3 reads 0x5742_0103 and releases 1.0 to 1.2 read
+  // 0x5742_0100.
+  localparam logic [31:0] BLOCK_ID = 32'h5742_0207;
 
   localparam settings_t SETTINGS_RESET = '{
     width16: 7'd120,
