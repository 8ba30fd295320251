# ----------------------------------------------------------------------
# back_to_back_tb.patch   Back-to-back stream cases of the partition bench
# ----------------------------------------------------------------------

--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -1021,6 +1021,9 @@
         run_case("bound_1937", 1'b0);
         run_case("bound_2000", 1'b0);
         run_case(revision_case("overflow_1936"), 1'b0);
+        run_case("back_to_back", 1'b0);
+        run_case("back_to_back_short", 1'b0);
+        run_case("back_to_back_beyond", 1'b0);
       end
       "bound_margin_bad":
         run_bound(test);
@@ -1056,8 +1059,10 @@
   // The design's read pointers are not at its pins, so the model's distance
   // counts only for a case that the design matched in every cycle. With
   // trk_distance_monitor.sv bound in, the design's own distance is checked
-  // as well and must equal the model's in every cycle. The margin is the
-  // 16 samples between the high end and the bound derived in DS 3.3.
+  // as well and must equal the model's in every cycle. The bound case has
+  // a one-cycle gap between its streams, below the gap of DS 8, so its
+  // second stream starts late, and it must still keep 2 words (16 samples)
+  // clear of the overwrite distance.
   localparam int OVERWRITE_DISTANCE = 255;
   localparam int DISTANCE_MARGIN    = 2;
 
