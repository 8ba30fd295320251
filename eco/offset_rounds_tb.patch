# ----------------------------------------------------------------------
# offset_rounds_tb.patch  Replaced-stream offset rounds in the controls run
# ----------------------------------------------------------------------

--- a/tb/tdmr_tb.sv
+++ b/tb/tdmr_tb.sv
@@ -1495,6 +1495,7 @@
         run_vectors("correlator_off");
         run_vectors("near_miss");
         run_vectors("saturation");
+        run_vectors("offset_rounds_replace");
       end
       default:      run_vectors(test);
     endcase
