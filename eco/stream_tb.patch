# ----------------------------------------------------------------------
# stream_tb.patch         Release 1.4 stream cases and mid-case core reset
# ----------------------------------------------------------------------

--- a/tb/tdmr_tb.sv
+++ b/tb/tdmr_tb.sv
@@ -246,6 +246,9 @@
   int           final_count = 0;
   int           timed_count = 0;
   int           exact_until = 0;
+  int           reset_at    = -1;
+
+  localparam int RESET_LOW = 4;
 
   task automatic need_file(input string path);
     int handle;
@@ -317,8 +320,20 @@
       if (timed_count == 0 || int'(timed_memory[timed_count - 1][63:32]) >= cycles)
         fatal($sformatf("%s/status.hex holds no read inside the case", directory));
     end
+
+    // Core reset inside the case, rst_n low for RESET_LOW cycles
+    reset_at = -1;
+    if (have_file({directory, "/reset.hex"})) begin
+      limit_memory[0] = '1;
+      $readmemh({directory, "/reset.hex"}, limit_memory);
+      if (limit_memory[0] + RESET_LOW >= 32'(cycles))
+        fatal($sformatf("%s/reset.hex holds no cycle inside the case", directory));
+      reset_at = int'(limit_memory[0]);
+    end
     $display("case %s: %0d cycles, %0d ring writes, %0d final reads, %0d reads during traffic",
              name, cycles, write_count, final_count, timed_count);
+    if (reset_at >= 0)
+      $display("case %s: rst_n low in cycles %0d to %0d", name, reset_at, reset_at + RESET_LOW - 1);
   endtask
 
   // ====================================================================
@@ -400,6 +415,15 @@
       error($sformatf("det_valid %b broke on running tracks %b in cycle %0d", det_valid,
                       steady_mask, stim_cycle));
 
+    // rst_n falls after the outputs of its cycle are sampled, so the first
+    // edge in reset ends that cycle, as in the model
+    if (stim_mode == STIM_PLAY && reset_at >= 0) begin
+      if (stim_cycle == reset_at)
+        rst_n = 1'b0;
+      else if (stim_cycle == reset_at + RESET_LOW)
+        rst_n = 1'b1;
+    end
+
     if (stim_mode != STIM_IDLE)
       stim_cycle++;
   end
@@ -1496,6 +1520,7 @@
         run_vectors("near_miss");
         run_vectors("saturation");
         run_vectors("offset_rounds_replace");
+        run_vectors("reset_ignored");
       end
       default:      run_vectors(test);
     endcase
--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -1023,7 +1023,10 @@
         run_case(revision_case("overflow_1936"), 1'b0);
         run_case("back_to_back", 1'b0);
         run_case("back_to_back_short", 1'b0);
-        run_case("back_to_back_beyond", 1'b0);
+        run_case(revision_case("back_to_back_beyond"), 1'b0);
+        run_case("back_to_back_gap6", 1'b0);
+        run_case("back_to_back_short_gap6", 1'b0);
+        run_case("waiting_end", 1'b0);
       end
       "bound_margin_bad":
         run_bound(test);
--- a/tb/trk_distance_monitor.sv
+++ b/tb/trk_distance_monitor.sv
@@ -29,12 +29,16 @@
 
   // A word on the read port is not yet fetched. The current stream has no
   // unfetched word once its limit is known and reached, and the oldest
-  // unfetched word is then the waiting stream's first.
+  // unfetched word is then the waiting stream's first, unless the waiting
+  // stream starts on the next word and the fetch runs on into it.
   wire [9:0]  fetched_end  = fetch_pointer - {9'd0, |read_enable};
   wire [12:0] unfetched    = limit - {fetched_end, 3'b000};
+  wire [12:0] limit_end    = limit + 13'd7;
   wire        current_open = current_valid && !(limit_known && (unfetched[12] || unfetched == 13'd0));
+  wire        runs_on      = current_valid && limit_known && waiting_valid &&
+                             waiting_first == limit_end[12:3];
   wire        draining     = current_open || waiting_valid;
-  wire [9:0]  oldest       = current_open ? fetched_end : waiting_first;
+  wire [9:0]  oldest       = current_open || runs_on ? fetched_end : waiting_first;
 
   // ====================================================================
   // Distance in each cycle with a write
