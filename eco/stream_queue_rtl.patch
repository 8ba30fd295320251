# ----------------------------------------------------------------------
# stream_queue_rtl.patch  Streams the partition never reads leave the queue copy
# ----------------------------------------------------------------------

--- a/rtl/tdmr.sv
+++ b/rtl/tdmr.sv
@@ -200,6 +200,7 @@
   logic [7:0]       trk_det_valid;
   logic [7:0]       mark;
   logic [7:0]       mark_bit;
+  logic [7:0]       first_pair;
   logic [7:0]       stream_end;
 
   for (genvar lane = 0; lane < 8; lane++) begin : g_lane
@@ -234,6 +235,7 @@
       .valid          (trk_det_valid[lane]),
       .mark           (mark[lane]),
       .mark_bit       (mark_bit[lane]),
+      .first_pair     (first_pair[lane]),
       .stream_end     (stream_end[lane])
     );
   end
@@ -248,7 +250,7 @@
     .enable       (offset_control_on),
     .offset_min   (offset_min),
     .input_valid  (trk_afe_valid),
-    .output_valid (trk_det_valid),
+    .first_pair   (first_pair),
     .mark         (mark),
     .mark_bit     (mark_bit),
     .stream_end   (stream_end),
--- a/rtl/sync_correlator.sv
+++ b/rtl/sync_correlator.sv
@@ -13,6 +13,7 @@
   input  logic        valid,
   output logic        mark,
   output logic        mark_bit,
+  output logic        first_pair,
   output logic        stream_end
 );
 
@@ -170,6 +171,7 @@
 
   assign mark       = (hit[0] | hit[1]) & ~found;
   assign mark_bit   = ~hit[0];
+  assign first_pair = valid_3 & ~valid_4;
   assign stream_end = valid_4 & ~valid_3;
 
 endmodule
--- a/rtl/offset_control.sv
+++ b/rtl/offset_control.sv
@@ -11,7 +11,7 @@
   input  logic             enable,
   input  logic [10:0]      offset_min,
   input  logic [7:0]       input_valid,
-  input  logic [7:0]       output_valid,
+  input  logic [7:0]       first_pair,
   input  logic [7:0]       mark,
   input  logic [7:0]       mark_bit,
   input  logic [7:0]       stream_end,
@@ -87,7 +87,6 @@
   // leaves the queue, so stream starts and offset loads go through the
   // same delay and the copy takes every event in the partition's order.
   localparam int QUEUE_DELAY = STREAM_END_DELAY + STREAM_START_DELAY;
-  localparam int QUIET_LIMIT = 1024;
 
   logic [QUEUE_DELAY-1:0] load_delay;
 
@@ -120,6 +119,31 @@
     end
   end
 
+  // ====================================================================
+  // First pair of each stream
+  // ====================================================================
+  // A stream that the partition ignores or abandons before its first pair
+  // leaves no stream end. The copy therefore counts down to the cycle in
+  // which the partition would issue the first pair of the copy's current
+  // stream. The correlator reports that pair (first_pair) at the same
+  // depth as a stream end, so it lands in exactly that copy cycle. A
+  // stream whose first pair does not come is retired.
+  //
+  // Pair 0 is issued ceil(o / 2) + 3 cycles after t0, and the partition's
+  // queue takes the stream STREAM_START_DELAY - 1 cycles after t0.
+  localparam logic [9:0] ISSUE_DELAY = 10'(3 - STREAM_START_DELAY);
+
+  // A last pair is seen only at its stream end, one cycle after its issue,
+  // so STREAM_GAP - 2 cycles of the gap are left from there
+  localparam logic [9:0] GAP_DELAY = 10'(STREAM_GAP - 2);
+
+  // A first pair waits for its window when the stream was promoted behind
+  // an abandoned one, so it can come a few cycles after the count ends.
+  // The count runs on below zero through that window. No delay reaches
+  // the top eight codes, so no counter of its own is needed.
+  localparam int         LATE_LIMIT = 8;
+  localparam logic [9:0] LATE_LAST  = 10'(1024 - LATE_LIMIT);
+
   logic [7:0][10:0] current_offset;
   logic [7:0][16:0] mark_time;
   logic [7:0][10:0] mark_offset;
@@ -127,6 +151,7 @@
   for (genvar lane = 0; lane < 8; lane++) begin : g_lane
     logic [QUEUE_DELAY-1:0] start_delay;
     logic                   arrival;
+    logic [9:0]             arrival_delay;
 
     always_ff @(posedge clk) begin
       if (reset) begin
@@ -136,69 +161,90 @@
       end
     end
 
-    assign arrival = start_delay[QUEUE_DELAY-1];
-
-    // A stream that the partition never reads leaves no stream end, for
-    // example one that starts before its configuration is ready. Once the
-    // lane has been quiet for longer than any stream waits, its queue is
-    // empty, and the copy is cleared.
-    logic [10:0] quiet_count;
-    logic        quiet;
-
-    always_ff @(posedge clk) begin
-      if (reset || input_valid[lane] || output_valid[lane]) begin
-        quiet_count <= '0;
-      end else if (!quiet) begin
-        quiet_count <= quiet_count + 11'd1;
-      end
-    end
-
-    assign quiet = quiet_count == 11'(QUIET_LIMIT);
+    assign arrival       = start_delay[QUEUE_DELAY-1];
+    assign arrival_delay = 10'((arrival_offset[lane] + 11'd1) >> 1) + ISSUE_DELAY;
 
-    // Same order as the partition: a stream leaves, then one arrives
     logic        current_valid;
+    logic        current_started;
+    logic [9:0]  current_delay;
     logic        waiting_valid;
+    logic [9:0]  waiting_delay;
     logic [10:0] waiting_offset;
+
+    // First pair due, taken, missed or out of turn
+    logic due;
+    logic taken;
+    logic missed;
+    logic skipped;
+
+    assign due     = current_valid && !current_started && (current_delay == 10'd0 || current_delay >= LATE_LAST);
+    assign taken   = due && first_pair[lane];
+    assign missed  = due && !first_pair[lane] && current_delay == LATE_LAST;
+    assign skipped = current_valid && !due && first_pair[lane];
+
+    // Same order as the partition: a stream leaves, then one arrives
     logic        current_valid_next;
-    logic        waiting_valid_next;
+    logic        current_started_next;
+    logic [9:0]  current_delay_next;
     logic [10:0] current_offset_next;
+    logic        waiting_valid_next;
+    logic [9:0]  waiting_delay_next;
     logic [10:0] waiting_offset_next;
 
     always_comb begin
-      current_valid_next  = current_valid;
-      current_offset_next = current_offset[lane];
-      waiting_valid_next  = waiting_valid;
-      waiting_offset_next = waiting_offset;
-
-      if (stream_end[lane]) begin
-        current_valid_next  = waiting_valid;
-        current_offset_next = waiting_offset;
-        waiting_valid_next  = 1'b0;
+      current_valid_next   = current_valid;
+      current_started_next = current_started || taken;
+      current_offset_next  = current_offset[lane];
+      waiting_valid_next   = waiting_valid;
+      waiting_offset_next  = waiting_offset;
+
+      // Countdown to the first pair
+      current_delay_next = (current_delay != 10'd0 || due) ? current_delay - 10'd1 : 10'd0;
+      waiting_delay_next = (waiting_delay != 10'd0) ? waiting_delay - 10'd1 : 10'd0;
+
+      // Current stream leaves. While the queue is empty, current_delay
+      // counts down the stream gap for the next arrival.
+      if (stream_end[lane] || missed || skipped) begin
+        current_valid_next   = waiting_valid;
+        current_started_next = skipped;
+        current_offset_next  = waiting_offset;
+        current_delay_next   = waiting_valid ? waiting_delay_next : 10'd0;
+        waiting_valid_next   = 1'b0;
+        if (stream_end[lane] && current_delay_next < GAP_DELAY) begin
+          current_delay_next = GAP_DELAY;
+        end
       end
 
+      // New stream
       if (arrival) begin
         if (!current_valid_next) begin
-          current_valid_next  = 1'b1;
-          current_offset_next = arrival_offset[lane];
+          current_valid_next   = 1'b1;
+          current_started_next = 1'b0;
+          current_offset_next  = arrival_offset[lane];
+          if (current_delay_next < arrival_delay) begin
+            current_delay_next = arrival_delay;
+          end
         end else begin
           waiting_valid_next  = 1'b1;
+          waiting_delay_next  = arrival_delay;
           waiting_offset_next = arrival_offset[lane];
         end
       end
-
-      if (quiet) begin
-        current_valid_next = 1'b0;
-        waiting_valid_next = 1'b0;
-      end
     end
 
     always_ff @(posedge clk) begin
       if (reset) begin
-        current_valid <= 1'b0;
-        waiting_valid <= 1'b0;
+        current_valid   <= 1'b0;
+        current_started <= 1'b0;
+        current_delay   <= '0;
+        waiting_valid   <= 1'b0;
+        waiting_delay   <= '0;
       end else begin
-        current_valid <= current_valid_next;
-        waiting_valid <= waiting_valid_next;
+        current_valid   <= current_valid_next;
+        current_started <= current_started_next;
+        current_delay   <= current_delay_next;
+        waiting_valid   <= waiting_valid_next;
+        waiting_delay   <= waiting_delay_next;
       end
       current_offset[lane] <= current_offset_next;
       waiting_offset       <= waiting_offset_next;
