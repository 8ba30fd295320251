# ----------------------------------------------------------------------
# offset_rounds_rtl.patch Offset rounds count from the marked stream
# ----------------------------------------------------------------------

--- a/rtl/tdmr_pkg.sv
+++ b/rtl/tdmr_pkg.sv
@@ -18,6 +18,11 @@
   localparam int OFFSET_RESET     = 1024;
   localparam int STREAM_GAP       = 20;
 
+  // Stream start at the top's input register to the partition's stream
+  // queue, and a stream leaving that queue to the top's stream end
+  localparam int STREAM_START_DELAY = 1;
+  localparam int STREAM_END_DELAY   = 16;
+
   // ====================================================================
   // Partition configuration reset values
   // ====================================================================
--- a/rtl/tdmr.sv
+++ b/rtl/tdmr.sv
@@ -248,6 +248,7 @@
     .enable       (offset_control_on),
     .offset_min   (offset_min),
     .input_valid  (trk_afe_valid),
+    .output_valid (trk_det_valid),
     .mark         (mark),
     .mark_bit     (mark_bit),
     .stream_end   (stream_end),
--- a/rtl/offset_control.sv
+++ b/rtl/offset_control.sv
@@ -11,6 +11,7 @@
   input  logic             enable,
   input  logic [10:0]      offset_min,
   input  logic [7:0]       input_valid,
+  input  logic [7:0]       output_valid,
   input  logic [7:0]       mark,
   input  logic [7:0]       mark_bit,
   input  logic [7:0]       stream_end,
@@ -71,30 +72,141 @@
     end
   end
 
-  logic [7:0]       stream_start;
-  logic [7:0][10:0] force_offset;
-  logic [7:0][16:0] mark_time;
-  logic [7:0][10:0] mark_offset;
+  logic [7:0] stream_start;
 
   assign stream_start = input_valid & ~input_valid_last;
 
+  // ====================================================================
+  // Stream queue of each partition
+  // ====================================================================
+  // A mark belongs to the stream at the lane's output, which can be older
+  // than the stream at its input. The top keeps a copy of each
+  // partition's queue of a current and a waiting stream, with their
+  // offsets in force. The partition's read side is seen only through
+  // stream_end, which comes STREAM_END_DELAY cycles after the stream
+  // leaves the queue, so stream starts and offset loads go through the
+  // same delay and the copy takes every event in the partition's order.
+  localparam int QUEUE_DELAY = STREAM_END_DELAY + STREAM_START_DELAY;
+  localparam int QUIET_LIMIT = 1024;
+
+  logic [QUEUE_DELAY-1:0] load_delay;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      load_delay <= '0;
+    end else begin
+      load_delay <= {load_delay[QUEUE_DELAY-2:0], align_load};
+    end
+  end
+
+  // Offset loads are at least 27 cycles apart (one stream of every lane
+  // between rounds), so one delayed copy of the offsets serves.
+  logic             arrival_clk;
+  logic [7:0][10:0] arrival_offset;
+
+  clock_gate u_arrival_gate (
+    .clk       (clk),
+    .enable    (load_delay[QUEUE_DELAY-1]),
+    .scan_en   (scan_en),
+    .reset     (reset),
+    .gated_clk (arrival_clk)
+  );
+
+  always_ff @(posedge arrival_clk) begin
+    if (reset) begin
+      arrival_offset <= {8{11'(OFFSET_RESET)}};
+    end else begin
+      arrival_offset <= partition_offset;
+    end
+  end
+
+  logic [7:0][10:0] current_offset;
+  logic [7:0][16:0] mark_time;
+  logic [7:0][10:0] mark_offset;
+
   for (genvar lane = 0; lane < 8; lane++) begin : g_lane
-    logic force_clk;
-    logic mark_clk;
+    logic [QUEUE_DELAY-1:0] start_delay;
+    logic                   arrival;
 
-    clock_gate u_force_gate (
-      .clk       (clk),
-      .enable    (stream_start[lane]),
-      .scan_en   (scan_en),
-      .reset     (reset),
-      .gated_clk (force_clk)
-    );
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        start_delay <= '0;
+      end else begin
+        start_delay <= {start_delay[QUEUE_DELAY-2:0], stream_start[lane]};
+      end
+    end
+
+    assign arrival = start_delay[QUEUE_DELAY-1];
+
+    // A stream that the partition never reads leaves no stream end, for
+    // example one that starts before its configuration is ready. Once the
+    // lane has been quiet for longer than any stream waits, its queue is
+    // empty, and the copy is cleared.
+    logic [10:0] quiet_count;
+    logic        quiet;
+
+    always_ff @(posedge clk) begin
+      if (reset || input_valid[lane] || output_valid[lane]) begin
+        quiet_count <= '0;
+      end else if (!quiet) begin
+        quiet_count <= quiet_count + 11'd1;
+      end
+    end
 
-    always_ff @(posedge force_clk) begin
-      force_offset[lane] <= partition_offset[lane];
+    assign quiet = quiet_count == 11'(QUIET_LIMIT);
+
+    // Same order as the partition: a stream leaves, then one arrives
+    logic        current_valid;
+    logic        waiting_valid;
+    logic [10:0] waiting_offset;
+    logic        current_valid_next;
+    logic        waiting_valid_next;
+    logic [10:0] current_offset_next;
+    logic [10:0] waiting_offset_next;
+
+    always_comb begin
+      current_valid_next  = current_valid;
+      current_offset_next = current_offset[lane];
+      waiting_valid_next  = waiting_valid;
+      waiting_offset_next = waiting_offset;
+
+      if (stream_end[lane]) begin
+        current_valid_next  = waiting_valid;
+        current_offset_next = waiting_offset;
+        waiting_valid_next  = 1'b0;
+      end
+
+      if (arrival) begin
+        if (!current_valid_next) begin
+          current_valid_next  = 1'b1;
+          current_offset_next = arrival_offset[lane];
+        end else begin
+          waiting_valid_next  = 1'b1;
+          waiting_offset_next = arrival_offset[lane];
+        end
+      end
+
+      if (quiet) begin
+        current_valid_next = 1'b0;
+        waiting_valid_next = 1'b0;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        current_valid <= 1'b0;
+        waiting_valid <= 1'b0;
+      end else begin
+        current_valid <= current_valid_next;
+        waiting_valid <= waiting_valid_next;
+      end
+      current_offset[lane] <= current_offset_next;
+      waiting_offset       <= waiting_offset_next;
     end
 
     // Lane mark
+    logic mark_clk;
+
     clock_gate u_mark_gate (
       .clk       (clk),
       .enable    (mark[lane]),
@@ -105,7 +217,7 @@
 
     always_ff @(posedge mark_clk) begin
       mark_time[lane]   <= {cycle_count, mark_bit[lane]};
-      mark_offset[lane] <= force_offset[lane];
+      mark_offset[lane] <= current_offset[lane];
     end
   end
 
