diff -ruN a/model/dipladenia_model_pkg.sv b/model/dipladenia_model_pkg.sv
--- a/model/dipladenia_model_pkg.sv	2026-12-29 15:15:48.525111996 +0000
+++ b/model/dipladenia_model_pkg.sv	2026-12-29 15:15:48.709170945 +0000
@@ -17,7 +17,7 @@
   localparam logic [15:0] REG_IRQ_ENABLE = 16'h068;
   localparam logic [15:0] REG_ID         = 16'h07C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5742_0206;      // block 0x5742, release 2, revision 6
+  localparam logic [31:0] ID_VALUE = 32'h5742_0207;      // block 0x5742, release 2, revision 7
 
   // EVENT BITS
   localparam int EV_FRAME_DONE     = 0;
