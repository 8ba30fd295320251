# ----------------------------------------------------------------------
# asym_tb.patch           Revision asym testbench changes
# ----------------------------------------------------------------------

--- a/tb/tdmr_tb.sv
+++ b/tb/tdmr_tb.sv
@@ -25,10 +25,12 @@
   localparam logic [5:0] CONTROL          = 6'h00;
   localparam logic [5:0] LOOP_GAIN        = 6'h01;
   localparam logic [5:0] LMS_STEP         = 6'h02;
+  localparam logic [5:0] ASYM_CONTROL     = 6'h03;
   localparam logic [5:0] CROSS_TAP_W      = 6'h08;
   localparam logic [5:0] CROSS_TAP_E      = 6'h0C;
   localparam logic [5:0] FIR_TAP          = 6'h10;
   localparam logic [5:0] STATUS           = 6'h20;
+  localparam logic [5:0] ASYM_COEFF       = 6'h24;
   localparam logic [5:0] CROSS_TAP_STATUS = 6'h28;
   localparam logic [5:0] FIR_TAP_NOW      = 6'h30;
 
@@ -41,6 +43,7 @@
 
   localparam logic [15:0] CONTROL_DEFAULT = 16'h001F;
   localparam logic [15:0] CONTROL_NO_LMS  = 16'h0019;
+  localparam logic [15:0] ASYM_MASK       = 16'hFF73;
 
   // ====================================================================
   // Run control
@@ -917,11 +920,44 @@
     compare_on = 1'b0;
     if (mismatches > 0)
       $display("%0d output mismatches, the first in cycle %0d", mismatches, first_mismatch);
-    if (name == "workload")
+    if (name == "workload" || name == "asym_workload")
       report_throughput();
+    if (name == "asym_workload")
+      report_coefficients();
     check_final();
   endtask
 
+  // Every lane adapts its coefficient upwards on the case's channel, whose
+  // positive peaks are the taller
+  task automatic report_coefficients();
+    int coefficient;
+    wait_outputs_idle();
+    wait_ring(SHADOW_AGE + 20);
+    for (int t = 0; t < TRACKS; t++)
+      queue_frame(1'b0, lane_hop(t), ASYM_COEFF, MARKER);
+    run_batch();
+    for (int t = 0; t < TRACKS; t++) begin
+      coefficient = int'($signed(reply_value[t][15:8]));
+      $display("lane %0d: ASYM_COEFF %04h, coefficient %0d", t, reply_value[t], coefficient);
+      if (!reply_respond[t] || coefficient <= 0)
+        error($sformatf("lane %0d coefficient %0d after the workload", t, coefficient));
+    end
+  endtask
+
+  // Holding register under its mask, and the accumulator at COEFF <<< 8,
+  // which holds while no pair of a stream adapts it
+  task automatic expect_asym(input int lane, input logic [15:0] control, input string when);
+    queue_frame(1'b0, lane_hop(lane), ASYM_CONTROL, MARKER);
+    queue_frame(1'b0, lane_hop(lane), ASYM_COEFF, MARKER);
+    run_batch();
+    if (!reply_respond[0] || (reply_value[0] & ASYM_MASK) !== (control & ASYM_MASK))
+      error($sformatf("%s: lane %0d ASYM_CONTROL reads %04h, expected %04h", when, lane,
+                      reply_value[0], control & ASYM_MASK));
+    if (!reply_respond[1] || reply_value[1] !== {control[15:8], 8'h00})
+      error($sformatf("%s: lane %0d ASYM_COEFF reads %04h, expected %04h", when, lane,
+                      reply_value[1], {control[15:8], 8'h00}));
+  endtask
+
   // ====================================================================
   // Ring run
   // ====================================================================
@@ -1104,8 +1140,25 @@
                             i, k, reply_value[index]));
           index++;
         end
+
+    // Correction register of every lane, each with its own coefficient
+    for (int i = 0; i < TRACKS; i++)
+      expect_asym(i, 16'h0000, "at rest");
+    for (int i = 0; i < TRACKS; i++)
+      queue_frame(1'b1, lane_hop(i), ASYM_CONTROL, asym_pattern(i));
+    queue_frame(1'b1, lane_hop(seed % TRACKS), ASYM_COEFF, 16'h1234);
+    run_batch();
+    wait_ring(SHADOW_AGE + 20);
+    for (int i = 0; i < TRACKS; i++)
+      expect_asym(i, asym_pattern(i), "after a write of ASYM_CONTROL");
+    for (int i = 0; i < TRACKS; i++)
+      ring_write(lane_hop(i), ASYM_CONTROL, 16'h0000);
   endtask
 
+  function automatic logic [15:0] asym_pattern(input int lane);
+    return {8'(8'h80 + 8'(37 * lane)), 8'(lane % 2 == 0 ? 8'h73 : 8'h41)};
+  endfunction
+
   function automatic bit cross_tap_written(input int lane, input int tap);
     for (int j = 1; j < 3; j++)
       if (lane_register(lane, j) == CROSS_TAP_W + 6'(tap))
@@ -1115,9 +1168,9 @@
 
   // Unused partition addresses
   function automatic logic [5:0] unused_partition_address(input int index);
-    logic [5:0] unused [18] = '{6'h03, 6'h04, 6'h05, 6'h06, 6'h07, 6'h1C, 6'h1D, 6'h1E, 6'h1F,
-                                6'h24, 6'h25, 6'h26, 6'h27, 6'h3C, 6'h3D, 6'h3E, 6'h3F, 6'h1F};
-    return unused[index % 18];
+    logic [5:0] unused [15] = '{6'h04, 6'h05, 6'h06, 6'h07, 6'h1C, 6'h1D, 6'h1E, 6'h1F, 6'h25,
+                                6'h26, 6'h27, 6'h3C, 6'h3D, 6'h3E, 6'h3F};
+    return unused[index % 15];
   endfunction
 
   int cut_lengths [4] = '{1, 5, 12, 27};
@@ -1135,6 +1188,8 @@
     logic [15:0] new_tap;
     logic [15:0] new_cross;
     logic [15:0] old_east;
+    logic [15:0] old_asym;
+    logic [15:0] new_asym;
     bit          east_taken;
     logic        respond;
     logic [15:0] value;
@@ -1158,8 +1213,11 @@
     ring_read(lane_hop(lane), FIR_TAP + 6'(tap), old_tap, respond);
     ring_read(lane_hop(lane), CROSS_TAP_W + 6'(lag), old_cross, respond);
     ring_read(lane_hop((lane + 1) % TRACKS), CROSS_TAP_E, old_east, respond);
+    ring_read(lane_hop(lane), ASYM_CONTROL, old_asym, respond);
     new_tap = (old_tap ^ 16'h0155) & 16'h0FFF;
     new_cross = (old_cross ^ 16'h005A) & 16'h00FF;
+    new_asym = (old_asym ^ 16'h5A00) & ASYM_MASK;
+    ring_write(lane_hop(lane), ASYM_CONTROL, new_asym);
     ring_write(lane_hop(lane), FIR_TAP + 6'(tap), new_tap);
     wait_ring(60);
     ring.send(1'b1, lane_hop(lane), CROSS_TAP_W + 6'(lag), new_cross);
@@ -1201,6 +1259,7 @@
         error($sformatf("after the core reset lane %0d status %02h reads %04h, holding %04h",
                         lane, partition_config(i + 3) + 6'h20, reply_value[20 + i], reply_value[i]));
     end
+    expect_asym(lane, new_asym, "after the core reset");
     for (int other = 0; other < TRACKS; other++) begin
       queue_frame(1'b0, lane_hop(other), FIR_TAP + 6'd3, MARKER);
       queue_frame(1'b0, lane_hop(other), FIR_TAP_NOW + 6'd3, MARKER);
@@ -1229,6 +1288,8 @@
     wait_ring(300);
     ring_write(lane_hop((lane + 1) % TRACKS), CROSS_TAP_E, old_east);
     wait_ring(300);
+    ring_write(lane_hop(lane), ASYM_CONTROL, old_asym);
+    wait_ring(300);
     repeat (2000) @(posedge clk);
     quiet_on = 1'b0;
     play(0, 1'b1);
@@ -1263,6 +1324,7 @@
       if (!reply_respond[i] || reply_value[i] !== expected[i])
         error($sformatf("%s: read %0d of lane %0d returns %04h, expected the default %04h", when, i,
                         lane, reply_value[i], expected[i]));
+    expect_asym(lane, 16'h0000, when);
   endtask
 
   // The first frame after a ring reset meets nodes that are still leaving
@@ -1368,12 +1430,14 @@
     for (int round = 0; round < 2; round++) begin
       queue_frame(1'b1, lane_hop(lane), CONTROL, CONTROL_NO_LMS);
       queue_frame(1'b1, lane_hop(lane), FIR_TAP + 6'(tap), new_tap);
+      queue_frame(1'b1, lane_hop(lane), ASYM_CONTROL, 16'h5531);
       if (round == 1)
         queue_frame(1'b1, lane_hop(lane), CROSS_TAP_E + 6'(lag), new_cross);
       run_batch();
       wait_ring(SHADOW_AGE + 10);
       expect_read(lane_hop(lane), FIR_TAP_NOW + 6'(tap), extend12(new_tap), 16'hFFFF,
                   "FIR tap in use before the ring reset");
+      expect_asym(lane, 16'h5531, "before the ring reset");
       ring.send(1'b1, lane_hop(lane), CROSS_TAP_W + 6'(lag), new_cross);
       reset_during_transfer(lane + 1, 1'b0, 1'b1, '0, int'($urandom % 5));
       first_frame_after_ring_reset(lane, taken);
--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [5:0] CONTROL          = 6'h00;
   localparam logic [5:0] LOOP_GAIN        = 6'h01;
   localparam logic [5:0] LMS_STEP         = 6'h02;
+  localparam logic [5:0] ASYM_CONTROL     = 6'h03;
   localparam logic [5:0] CROSS_TAP_W      = 6'h08;
   localparam logic [5:0] CROSS_TAP_E      = 6'h0C;
   localparam logic [5:0] FIR_TAP          = 6'h10;
@@ -32,6 +33,7 @@
   localparam logic [5:0] FREQUENCY        = 6'h21;
   localparam logic [5:0] PHASE            = 6'h22;
   localparam logic [5:0] OFFSET           = 6'h23;
+  localparam logic [5:0] ASYM_COEFF       = 6'h24;
   localparam logic [5:0] CROSS_TAP_STATUS = 6'h28;
   localparam logic [5:0] FIR_TAP_NOW      = 6'h30;
 
@@ -41,6 +43,12 @@
 
   localparam int CONFIGS = 23;
 
+  localparam logic [15:0] ASYM_MASK       = 16'hFF73;
+  localparam int          SYMMETRIC_BOUND = 12;
+
+  // An asymmetry of 0.10 at 76 codes needs c = 65536 * 0.10 / 76 = 86
+  localparam int          WORKLOAD_COEFF  = 86;
+
   // ====================================================================
   // Run control
   // ====================================================================
@@ -693,8 +701,8 @@
   endfunction
 
   function automatic bit is_unused(input logic [5:0] address);
-    return (address >= 6'h03 && address <= 6'h07) || (address >= 6'h1C && address <= 6'h1F) ||
-           (address >= 6'h24 && address <= 6'h27) || address >= 6'h3C;
+    return (address >= 6'h04 && address <= 6'h07) || (address >= 6'h1C && address <= 6'h1F) ||
+           (address >= 6'h25 && address <= 6'h27) || address >= 6'h3C;
   endfunction
 
   logic [15:0] defaults [CONFIGS];
@@ -723,6 +731,21 @@
         error($sformatf("%s: status %02h reads %04h, expected the default %04h", when,
                         config_address(i) + 6'h20, reply_value[CONFIGS + i - 3],
                         in_use(config_address(i), defaults[i])));
+    expect_asym(16'h0000, when);
+  endtask
+
+  // Holding register under its mask, and the accumulator at COEFF <<< 8,
+  // which holds while no pair of a stream adapts it
+  task automatic expect_asym(input logic [15:0] control, input string when);
+    queue_frame(1'b0, ASYM_CONTROL, MARKER);
+    queue_frame(1'b0, ASYM_COEFF, MARKER);
+    run_batch();
+    if (!reply_respond[0] || (reply_value[0] & ASYM_MASK) !== (control & ASYM_MASK))
+      error($sformatf("%s: ASYM_CONTROL reads %04h, expected %04h", when, reply_value[0],
+                      control & ASYM_MASK));
+    if (!reply_respond[1] || reply_value[1] !== {control[15:8], 8'h00})
+      error($sformatf("%s: ASYM_COEFF reads %04h, expected %04h", when, reply_value[1],
+                      {control[15:8], 8'h00}));
   endtask
 
   // ====================================================================
@@ -1005,6 +1028,22 @@
         run_case("workload", 1'b1);
         report_throughput();
       end
+      "asym_workload": begin
+        run_case("asym_workload", 1'b1);
+        report_throughput();
+        report_coefficient("asym_workload", WORKLOAD_COEFF - SYMMETRIC_BOUND,
+                           WORKLOAD_COEFF + SYMMETRIC_BOUND);
+      end
+      "asym": begin
+        run_case("asym_strong", 1'b0);
+        report_coefficient("asym_strong", 127, 127);
+        run_symmetric("asym_symmetric");
+        run_case("asym_limits", 1'b0);
+        run_fixed("asym_fixed");
+        run_case("asym_tap_load", 1'b0);
+      end
+      "asym_symmetric_bad":
+        run_symmetric(test);
       "cross_converge": begin
         run_case("cross_converge", 1'b0);
         check_cross_range();
@@ -1018,6 +1057,38 @@
     endcase
   endtask
 
+  // The coefficient in use, A >>> 8, within bounds that follow from the
+  // channel of the case
+  task automatic report_coefficient(input string name, input int low, input int high);
+    logic [15:0] value;
+    logic        respond;
+    int          coefficient;
+    ring_read(ASYM_COEFF, value, respond);
+    coefficient = int'($signed(value[15:8]));
+    $display("%s: ASYM_COEFF %04h, coefficient %0d", name, value, coefficient);
+    if (!respond || coefficient < low || coefficient > high)
+      error($sformatf("%s: coefficient %0d outside %0d to %0d", name, coefficient, low, high));
+  endtask
+
+  // On a symmetric channel the coefficient stays within three times the
+  // random walk of the sign-error steps over one sector
+  task automatic run_symmetric(input string name);
+    run_case(name, 1'b0);
+    report_coefficient(name, -SYMMETRIC_BOUND, SYMMETRIC_BOUND);
+  endtask
+
+  // With ENABLE set and ADAPT clear, every stream is corrected with COEFF
+  // and the accumulator still holds COEFF <<< 8 after the last one
+  task automatic run_fixed(input string name);
+    logic [15:0] control;
+    run_case(name, 1'b0);
+    control = '0;
+    for (int i = 0; i < write_count; i++)
+      if (write_memory[i][21:16] == ASYM_CONTROL)
+        control = write_memory[i][15:0];
+    expect_asym(control, {name, " with ADAPT clear"});
+  endtask
+
   function automatic void check_slips(input string name);
     $display("%s: at least %0d slips", name, case_slips);
     if (case_slips < 20)
@@ -1101,10 +1172,10 @@
       queue_frame(1'b1, config_address(i), pattern(config_address(i)));
     for (int a = 6'h20; a < 64; a++)
       queue_frame(1'b1, 6'(a), 16'hFFFF ^ 16'(a));
-    for (int a = 3; a < 8; a++)
+    for (int a = 4; a < 8; a++)
       queue_frame(1'b1, 6'(a), 16'h1234);
     run_batch();
-    for (int i = 0; i < CONFIGS + 32 + 5; i++)
+    for (int i = 0; i < CONFIGS + 32 + 4; i++)
       if (!reply_respond[i])
         error($sformatf("write %0d was not taken", i));
 
@@ -1146,7 +1217,7 @@
       queue_frame(1'b0, config_address(i) + 6'h20, MARKER);
     queue_frame(1'b0, STATUS, MARKER);
     queue_frame(1'b0, FREQUENCY, MARKER);
-    for (int a = 3; a < 8; a++)
+    for (int a = 4; a < 8; a++)
       queue_frame(1'b0, 6'(a), MARKER);
     run_batch();
 
@@ -1180,10 +1251,32 @@
     if (reply_value[index][1:0] !== 2'b00 || reply_value[index + 1] !== 16'h0000)
       error($sformatf("STATUS %04h FREQUENCY %04h after writes", reply_value[index],
                       reply_value[index + 1]));
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < 4; i++)
       if (reply_value[index + 2 + i] !== 16'h0000)
-        error($sformatf("unused address %02h reads %04h after a write", 3 + i,
+        error($sformatf("unused address %02h reads %04h after a write", 4 + i,
                         reply_value[index + 2 + i]));
+    check_asym_registers();
+  endtask
+
+  // Every load of ASYM_CONTROL sets the accumulator, and no pair adapts
+  // it while no stream runs
+  task automatic check_asym_registers();
+    expect_asym(16'h0000, "ASYM_CONTROL before its first write");
+    ring_write(ASYM_CONTROL, 16'h9A52);
+    wait_ring(SHADOW_AGE + 20);
+    expect_asym(16'h9A52, "after a write of ASYM_CONTROL");
+    ring_write(ASYM_CONTROL, 16'h7F73);
+    queue_frame(1'b1, ASYM_CONTROL, 16'h0000, 27);
+    queue_frame(1'b1, ASYM_COEFF, 16'h1234);
+    run_batch();
+    if (!reply_respond[1])
+      error("write to ASYM_COEFF was not taken");
+    wait_ring(SHADOW_AGE + 20);
+    expect_asym(16'h7F73, "after a write cut at bit 27 and a write to ASYM_COEFF");
+    ring_write(ASYM_CONTROL, 16'h8003);
+    wait_ring(SHADOW_AGE + 20);
+    expect_asym(16'h8003, "at the lowest coefficient");
+    ring_write(ASYM_CONTROL, 16'h0000);
   endtask
 
   // ====================================================================
@@ -1273,6 +1366,8 @@
     logic [15:0] old_east;
     logic [15:0] new_tap;
     logic [15:0] new_cross;
+    logic [15:0] old_asym;
+    logic [15:0] new_asym;
     bit          east_taken;
     logic        respond;
     logic [27:0] bits;
@@ -1293,8 +1388,11 @@
     ring_read(FIR_TAP + 6'(tap), old_tap, respond);
     ring_read(CROSS_TAP_W + 6'(lag), old_cross, respond);
     ring_read(CROSS_TAP_E, old_east, respond);
+    ring_read(ASYM_CONTROL, old_asym, respond);
     new_tap = (old_tap ^ 16'h0155) & 16'h0FFF;
     new_cross = (old_cross ^ 16'h005A) & 16'h00FF;
+    new_asym = (old_asym ^ 16'h5A00) & ASYM_MASK;
+    ring_write(ASYM_CONTROL, new_asym);
     ring_write(FIR_TAP + 6'(tap), new_tap);
     wait_ring(60);
     ring.send(1'b1, 4'd1, CROSS_TAP_W + 6'(lag), new_cross);
@@ -1334,6 +1432,7 @@
       if (reply_value[20 + i] !== in_use(config_address(i + 3), reply_value[i]))
         error($sformatf("after the core reset status %02h reads %04h, holding %04h",
                         config_address(i + 3) + 6'h20, reply_value[20 + i], reply_value[i]));
+    expect_asym(new_asym, "after the core reset");
 
     // Back to the start state and replay
     stim_mode = STIM_IDLE;
@@ -1345,6 +1444,8 @@
     wait_ring(300);
     ring_write(CROSS_TAP_E, old_east);
     wait_ring(300);
+    ring_write(ASYM_CONTROL, old_asym);
+    wait_ring(300);
     repeat (2000) @(posedge clk);
     replay(reset_point);
   endtask
@@ -1454,12 +1555,14 @@
     for (int round = 0; round < 2; round++) begin
       queue_frame(1'b1, CONTROL, CONTROL_NO_LMS);
       queue_frame(1'b1, FIR_TAP + 6'(tap), new_tap);
+      queue_frame(1'b1, ASYM_CONTROL, 16'h5531);
       if (round == 1)
         queue_frame(1'b1, CROSS_TAP_E + 6'(lag), new_cross);
       run_batch();
       wait_ring(SHADOW_AGE + 10);
       expect_read(FIR_TAP_NOW + 6'(tap), extend12(new_tap), 16'hFFFF,
                   "FIR tap in use before the ring reset");
+      expect_asym(16'h5531, "before the ring reset");
       ring.send(1'b1, 4'd1, CROSS_TAP_W + 6'(lag), new_cross);
       reset_during_transfer(1'b0, 1'b1, 1'b0, int'($urandom % 5));
       first_frame_after_ring_reset(taken);
