# ----------------------------------------------------------------------
# offset_rounds_asym_rtl.patch  Stream queue delay of revision asym
# ----------------------------------------------------------------------

--- a/rtl/tdmr_pkg.sv
+++ b/rtl/tdmr_pkg.sv
@@ -20,7 +20,7 @@
 
   // Stream start at the top's input register to the partition's stream
   // queue, and a stream leaving that queue to the top's stream end
-  localparam int STREAM_START_DELAY = 1;
+  localparam int STREAM_START_DELAY = 2;
   localparam int STREAM_END_DELAY   = 16;
 
   // ====================================================================
