# ----------------------------------------------------------------------
# offset_bound_tb.patch   Release 1.1 offset high end: bench changes
# ----------------------------------------------------------------------

--- a/tb/tdmr_tb.sv
+++ b/tb/tdmr_tb.sv
@@ -48,6 +48,7 @@
   string  test           = "workload";
   string  vectors        = "workload";
   string  cases_dir      = "tests/cases";
+  string  revision       = "";
   int     seed           = 1;
   real    period_ns      = 0.8888;
   real    clk_period_ns  = 0.888;
@@ -896,6 +897,12 @@
     timed_busy = 1'b0;
   endtask
 
+  // A case whose streams differ between the revisions has a directory of
+  // each, asym_NAME for asym.
+  function automatic string revision_case(input string name);
+    return revision == "" ? name : {revision, "_", name};
+  endfunction
+
   task automatic run_vectors(input string name);
     load_case(name);
     set_deadline(1.0e6 + 4.0 * real'(cycles) * clk_period_ns + 300.0 * real'(write_count) *
@@ -1469,6 +1476,7 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("vectors=%s", vectors));
     void'($value$plusargs("cases=%s", cases_dir));
+    void'($value$plusargs("revision=%s", revision));
     void'($value$plusargs("show=%d", show_limit));
     #1;
     $display("run %s seed %0d clk %0.4f ns ring_clk %0.1f ns", test, seed, clk_period_ns,
@@ -1479,8 +1487,9 @@
       "reset_ring": run_reset_ring();
       "reset_both": run_reset_both();
       "skew": begin
-        run_vectors("skew");
-        run_vectors("underflow");
+        run_vectors("skew_clamp");
+        run_vectors(revision_case("underflow_exact"));
+        run_vectors(revision_case("overflow"));
       end
       "controls": begin
         run_vectors("correlator_off");
--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -47,6 +47,7 @@
   string   test           = "workload";
   string   vectors        = "workload";
   string   cases_dir      = "tests/cases";
+  string   revision       = "";
   int      seed           = 1;
   real     period_ns      = 0.8888;
   real     clk_period_ns  = 0.888;
@@ -224,6 +225,9 @@
   logic [31:0] final_memory [MAX_FINAL];
   logic [63:0] meta_memory  [3];
   logic [31:0] limit_memory [1];
+  logic [11:0] distance_memory [MAX_CYCLES];
+  logic [11:0] design_distance [MAX_CYCLES];
+  bit          design_monitored = 1'b0;
   int          cycles        = 0;
   int          write_count   = 0;
   int          final_count   = 0;
@@ -296,6 +300,23 @@
              final_count);
   endtask
 
+  // A case whose streams differ between the revisions has a directory of
+  // each, asym_NAME for asym.
+  function automatic string revision_case(input string name);
+    return revision == "" ? name : {revision, "_", name};
+  endfunction
+
+  // The model's distance of the read side in each cycle with a write
+  // (DS 3.6), or FFF. Each revision has its own file.
+  task automatic load_distance(input string name);
+    string path;
+    path = {cases_dir, "/trk_", name, "/distance", revision == "" ? "" : {"_", revision}, ".hex"};
+    need_file(path);
+    foreach (distance_memory[i])
+      distance_memory[i] = 12'hFFF;
+    $readmemh(path, distance_memory);
+  endtask
+
   // ====================================================================
   // Stream bookkeeping
   // ====================================================================
@@ -317,8 +338,11 @@
   logic        det_valid_last = 1'b0;
   bit          range_expected = 1'b0;
 
+  localparam int OFFSET_LOW  = 24;
+  localparam int OFFSET_HIGH = 1936;
+
   function automatic bit legal(input int offset);
-    return offset >= 24 && offset <= 2000;
+    return offset >= OFFSET_LOW && offset <= OFFSET_HIGH;
   endfunction
 
   function automatic void clear_streams();
@@ -991,11 +1015,15 @@
     case (test)
       "offsets": begin
         run_case("offset_low", 1'b0);
-        run_case("offset_high", 1'b0);
+        run_bound("bound_1936");
         run_case("offset_below", 1'b0);
         run_case("offset_above", 1'b0);
-        run_case("overflow", 1'b0);
+        run_case("bound_1937", 1'b0);
+        run_case("bound_2000", 1'b0);
+        run_case(revision_case("overflow_1936"), 1'b0);
       end
+      "bound_margin_bad":
+        run_bound(test);
       "freq": begin
         run_case("freq_plus", 1'b1);
         check_slips("freq_plus");
@@ -1025,6 +1053,81 @@
       error($sformatf("%s passes only %0d slips, fewer than 20", name, case_slips));
   endfunction
 
+  // The design's read pointers are not at its pins, so the model's distance
+  // counts only for a case that the design matched in every cycle. With
+  // trk_distance_monitor.sv bound in, the design's own distance is checked
+  // as well and must equal the model's in every cycle. The margin is the
+  // 16 samples between the high end and the bound derived in DS 3.3.
+  localparam int OVERWRITE_DISTANCE = 255;
+  localparam int DISTANCE_MARGIN    = 2;
+
+  task automatic run_bound(input string name);
+    int largest;
+    int at;
+    int design_largest;
+    int design_at;
+    int differences;
+    int first_difference;
+
+    foreach (design_distance[i])
+      design_distance[i] = 12'hFFF;
+    run_case(name, 1'b0);
+    load_distance(name);
+
+    // Model
+    largest = -1;
+    at = 0;
+    for (int c = 0; c < cycles; c++)
+      if (distance_memory[c] != 12'hFFF && int'(distance_memory[c]) > largest) begin
+        largest = int'(distance_memory[c]);
+        at = c;
+      end
+    if (largest < 0) begin
+      error($sformatf("%s: distance file holds no figure", name));
+      return;
+    end
+    $display("%s: read side at most %0d words behind the write side, in cycle %0d; overwrite at %0d",
+             name, largest, at, OVERWRITE_DISTANCE);
+    if (mismatches > 0)
+      error($sformatf("%s: the distance does not hold, the outputs differ from the model", name));
+    if (largest > OVERWRITE_DISTANCE - DISTANCE_MARGIN)
+      error($sformatf("%s: read side %0d words behind, less than %0d words from the overwrite distance",
+                      name, largest, DISTANCE_MARGIN));
+
+    // Design
+    if (!design_monitored) begin
+      $display("%s: design pointers not monitored, distance from the model alone", name);
+      return;
+    end
+    design_largest = -1;
+    design_at = 0;
+    differences = 0;
+    first_difference = -1;
+    for (int c = 0; c < cycles; c++) begin
+      if (design_distance[c] != distance_memory[c]) begin
+        if (differences == 0)
+          first_difference = c;
+        differences++;
+      end
+      if (design_distance[c] != 12'hFFF && int'(design_distance[c]) > design_largest) begin
+        design_largest = int'(design_distance[c]);
+        design_at = c;
+      end
+    end
+    if (design_largest < 0) begin
+      error($sformatf("%s: the design's pointers gave no distance", name));
+      return;
+    end
+    $display("%s: design read side at most %0d words behind the write side, in cycle %0d; %0d to overwrite",
+             name, design_largest, design_at, OVERWRITE_DISTANCE - design_largest);
+    if (differences > 0)
+      error($sformatf("%s: design distance differs from the model's in %0d cycles, the first %0d",
+                      name, differences, first_difference));
+    if (design_largest > OVERWRITE_DISTANCE - DISTANCE_MARGIN)
+      error($sformatf("%s: design read side %0d words behind, less than %0d words from overwrite",
+                      name, design_largest, DISTANCE_MARGIN));
+  endtask
+
   // Cross taps clear of saturation
   task automatic check_cross_range();
     for (int k = 0; k < 8; k++)
@@ -1543,6 +1646,7 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("vectors=%s", vectors));
     void'($value$plusargs("cases=%s", cases_dir));
+    void'($value$plusargs("revision=%s", revision));
     void'($value$plusargs("show=%d", show_limit));
     #1;
     $display("run %s seed %0d clk %0.4f ns ring_clk %0.1f ns", test, seed, clk_period_ns,
--- /dev/null
+++ b/tb/trk_distance_monitor.sv
@@ -0,0 +1,59 @@
+// ----------------------------------------------------------------------
+// trk_distance_monitor.sv Read-side distance from the design's pointers
+// ----------------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+// Sign-off's bench may not reach inside the design, so this monitor is
+// bound into trk_tb only by make metal-distance, on the RTL.
+module trk_distance_monitor;
+
+  localparam logic [11:0] NO_FIGURE = 12'hFFF;
+
+  // ====================================================================
+  // Write side
+  // ====================================================================
+  wire        write_enable  = trk_tb.dut.u_buffer.u_packer.write_enable;
+  wire [9:0]  write_pointer = trk_tb.dut.u_buffer.u_packer.write_pointer;
+
+  // ====================================================================
+  // Read side
+  // ====================================================================
+  wire        current_valid = trk_tb.dut.u_buffer.u_reader.current.valid;
+  wire        limit_known   = trk_tb.dut.u_buffer.u_reader.current.limit_known;
+  wire [12:0] limit         = trk_tb.dut.u_buffer.u_reader.current.limit;
+  wire        waiting_valid = trk_tb.dut.u_buffer.u_reader.waiting.valid;
+  wire [9:0]  waiting_first = trk_tb.dut.u_buffer.u_reader.waiting.first_word;
+  wire [9:0]  fetch_pointer = trk_tb.dut.u_buffer.u_reader.fetch_pointer;
+  wire [1:0]  read_enable   = trk_tb.dut.u_buffer.u_reader.read_enable;
+
+  // A word on the read port is not yet fetched. The current stream has no
+  // unfetched word once its limit is known and reached, and the oldest
+  // unfetched word is then the waiting stream's first.
+  wire [9:0]  fetched_end  = fetch_pointer - {9'd0, |read_enable};
+  wire [12:0] unfetched    = limit - {fetched_end, 3'b000};
+  wire        current_open = current_valid && !(limit_known && (unfetched[12] || unfetched == 13'd0));
+  wire        draining     = current_open || waiting_valid;
+  wire [9:0]  oldest       = current_open ? fetched_end : waiting_first;
+
+  // ====================================================================
+  // Distance in each cycle with a write
+  // ====================================================================
+  // Each rising edge ends the model's cycle of the line applied just
+  // before it. A write of the oldest unfetched word itself gives a
+  // distance of -1, for which the model writes no figure, so neither does
+  // the monitor.
+  initial
+    trk_tb.design_monitored = 1'b1;
+
+  always @(posedge trk_tb.clk) begin
+    int cycle;
+    cycle = trk_tb.stim_cycle - 1;
+    if (trk_tb.stim_mode == trk_tb.STIM_PLAY && cycle >= 0 && cycle < trk_tb.MAX_CYCLES)
+      trk_tb.design_distance[cycle] = write_enable && draining && write_pointer != oldest
+                                    ? {2'b00, write_pointer - 10'd1 - oldest} : NO_FIGURE;
+  end
+
+endmodule
+
+bind trk_tb trk_distance_monitor u_distance_monitor ();
