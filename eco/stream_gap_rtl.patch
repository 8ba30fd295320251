# ----------------------------------------------------------------------
# stream_gap_rtl.patch    One idle cycle between the streams of a track
# ----------------------------------------------------------------------

--- a/rtl/tdmr_pkg.sv
+++ b/rtl/tdmr_pkg.sv
@@ -16,7 +16,7 @@
   localparam int OFFSET_MIN_LEGAL = 24;
   localparam int OFFSET_MAX_LEGAL = 1936;
   localparam int OFFSET_RESET     = 1024;
-  localparam int STREAM_GAP       = 20;
+  localparam int STREAM_GAP       = 2;
 
   // Stream start at the top's input register to the partition's stream
   // queue, and a stream leaving that queue to the top's stream end
--- a/rtl/read_controller.sv
+++ b/rtl/read_controller.sv
@@ -44,6 +44,7 @@
     logic [9:0]  delay;
     logic        limit_known;
     logic [12:0] limit;
+    logic [9:0]  end_word;
   } stream_slot;
 
   stream_slot current;
@@ -60,25 +61,43 @@
   logic        data_odd;
   logic [4:0]  gap;
   logic        restart;
+  logic        contiguous;
+  logic        handover;
 
   // ====================================================================
   // Overflow
   // ====================================================================
   // A read that is on the SRAM pins this cycle counts as not yet fetched,
-  // because a write to the same row lands on the same edge.
+  // because a write to the same row lands on the same edge. fetched_end,
+  // the fetch pointer less that read, is kept as a register of its own to
+  // keep the subtraction off the overflow path.
   logic [9:0]  fetched_end;
-  logic [12:0] fetched_margin;
+  logic [9:0]  unfetched_words;
   logic        current_unfetched;
-  logic [9:0]  oldest_unfetched;
+  logic [9:0]  distance_fetched;
+  logic [9:0]  distance_waiting;
+  logic        far_fetched;
+  logic        far_waiting;
   logic        overflow;
   logic        overflow_current;
   logic        overflow_waiting;
 
-  assign fetched_end       = fetch_pointer - {9'd0, |read_enable};
-  assign fetched_margin    = current.limit - {fetched_end, 3'b000};
-  assign current_unfetched = current.valid && !(current.limit_known && (fetched_margin[12] || fetched_margin == 13'd0));
-  assign oldest_unfetched  = current_unfetched ? fetched_end : waiting.first_word;
-  assign overflow          = write_enable && (current_unfetched || waiting.valid) && write_pointer - oldest_unfetched >= 10'd256;
+  // A stream that starts on the word after the current one's last word
+  // is fetched on from the current stream without a restart.
+  assign contiguous        = current.valid && waiting.valid && current.limit_known
+                          && waiting.first_word == current.end_word;
+
+  assign unfetched_words   = current.end_word - fetched_end;
+  assign current_unfetched = current.valid && !(current.limit_known && (unfetched_words[9] || unfetched_words == 10'd0));
+
+  // Both distances are formed ahead, and the oldest unfetched word only
+  // selects the comparison.
+  assign distance_fetched  = write_pointer - fetched_end;
+  assign distance_waiting  = write_pointer - waiting.first_word;
+  assign far_fetched       = |distance_fetched[9:8];
+  assign far_waiting       = |distance_waiting[9:8];
+  assign overflow          = write_enable && (current_unfetched ? far_fetched
+                                           : waiting.valid && (contiguous ? far_fetched : far_waiting));
   assign overflow_current  = overflow && current_unfetched;
   assign overflow_waiting  = overflow && !current_unfetched;
 
@@ -100,7 +119,8 @@
                       || (current.limit_known && (tail_margin[12] || tail_margin == 13'd0));
 
   // The first pair waits for its words. They can only be missing when a
-  // stream is promoted with its start already due, behind an abandoned one.
+  // stream is promoted with its start already due and was not fetched on
+  // from the stream before, behind an abandoned or a replaced one.
   assign first_due = current.valid && !running && current.delay == 10'd0 && gap == 5'd0;
   assign issue     = window_loaded && !overflow_current && ((running && more_pairs) || first_due);
   assign underflow = running && more_pairs && !window_loaded;
@@ -109,7 +129,10 @@
   // ====================================================================
   // Stream queue
   // ====================================================================
-  logic legal_offset;
+  logic       legal_offset;
+  logic [9:0] end_word;
+
+  assign end_word = 10'((end_address + 13'd7) >> 3);
   logic accepted;
   logic retire;
   logic third_stream;
@@ -117,6 +140,7 @@
   assign legal_offset = offset >= 11'(OFFSET_MIN_LEGAL) && offset <= 11'(OFFSET_MAX_LEGAL);
   assign accepted     = stream_start && legal_offset;
   assign retire       = finish || underflow || overflow_current;
+  assign handover     = finish && contiguous && !overflow_waiting;
 
   // Pair 0 enters stage 0 at t0 + ceil(o / 2) + 4, so it is issued
   // ceil(o / 2) + 3 cycles after t0.
@@ -145,9 +169,11 @@
     if (stream_end) begin
       if (waiting.valid && !waiting.limit_known) begin
         waiting_next.limit       = end_address;
+        waiting_next.end_word    = end_word;
         waiting_next.limit_known = 1'b1;
       end else if (current.valid && !current.limit_known) begin
         current_next.limit       = end_address;
+        current_next.end_word    = end_word;
         current_next.limit_known = 1'b1;
       end
     end
@@ -204,16 +230,22 @@
   // A word is fetched once it is written, lies inside the stream, and its
   // slot no longer holds sample b - 1 or later.
   logic        space;
-  logic [12:0] fetch_limit_margin;
+  logic [9:0]  fetch_limit_margin;
+  logic [9:0]  fetch_next_margin;
+  logic        inside_current;
+  logic        inside_next;
   logic        fetch;
 
-  assign restart            = reset || retire || !current.valid;
-  assign space              = $signed(10'((head + 13'd7) >> 3) + 10'd1 - fetch_pointer) >= 10'sd0;
-  assign fetch_limit_margin = current.limit - {fetch_pointer, 3'b000};
+  assign restart            = reset || (retire && !handover) || !current.valid;
+  assign space              = $signed(10'((head + 13'd7) >> 3) + 10'd2 - fetch_pointer) >= 10'sd0;
+  assign fetch_limit_margin = current.end_word - fetch_pointer;
+  assign fetch_next_margin  = waiting.end_word - fetch_pointer;
+  assign inside_current     = !current.limit_known || (!fetch_limit_margin[9] && fetch_limit_margin != 10'd0);
+  assign inside_next        = contiguous && (!waiting.limit_known || (!fetch_next_margin[9] && fetch_next_margin != 10'd0));
   assign fetch              = !restart
                             && space
                             && write_pointer != fetch_pointer
-                            && (!current.limit_known || (!fetch_limit_margin[12] && fetch_limit_margin != 13'd0));
+                            && (inside_current || inside_next);
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -253,20 +285,27 @@
                        | ({13{consume == 2'd2}} & head_plus_two)
                        | ({13{consume == 2'd3}} & head_plus_three);
 
+  // A handover keeps the fetch and the loaded words, because the next
+  // stream's first words are already on their way into the FIFO.
   always_ff @(posedge clk) begin
     if (restart) begin
       head           <= {current_next.first_word, 2'b00, current_next.odd};
       fetch_pointer  <= current_next.first_word;
+      fetched_end    <= current_next.first_word;
       loaded_pointer <= current_next.first_word;
       running        <= 1'b0;
     end else begin
+      fetched_end <= fetch_pointer;
       if (fetch) begin
         fetch_pointer <= fetch_pointer + 10'd1;
       end
       if (data_valid) begin
         loaded_pointer <= loaded_pointer + 10'd1;
       end
-      if (issue) begin
+      if (handover) begin
+        head    <= {current_next.first_word, 2'b00, current_next.odd};
+        running <= 1'b0;
+      end else if (issue) begin
         head    <= head_advanced;
         running <= 1'b1;
       end
@@ -281,10 +320,10 @@
   sample_fifo u_fifo (
     .clk       (clk),
     .scan_en   (scan_en),
-    .restart   (restart),
-    .odd_start (current_next.odd),
-    .load      (data_valid && !restart),
+    .start     (restart || handover),
+    .start_head({current_next.first_word[1:0], 2'b00, current_next.odd}),
     .capture   (data_valid),
+    .load_slot (loaded_pointer[1:0]),
     .load_data (data_odd ? read_data_odd : read_data_even),
     .advance   (issue),
     .count     (consume),
--- a/rtl/sample_fifo.sv
+++ b/rtl/sample_fifo.sv
@@ -1,16 +1,16 @@
 // ----------------------------------------------------------------------
-// sample_fifo.sv          Three-word sample FIFO and read window
+// sample_fifo.sv          Four-word sample FIFO and read window
 // ----------------------------------------------------------------------
 
 module sample_fifo (
   input  logic        clk,
   input  logic        scan_en,
 
-  input  logic        restart,
-  input  logic        odd_start,
+  input  logic        start,
+  input  logic [4:0]  start_head,
 
-  input  logic        load,
   input  logic        capture,
+  input  logic [1:0]  load_slot,
   input  logic [63:0] load_data,
 
   input  logic        advance,
@@ -18,23 +18,15 @@
   output logic [47:0] window
 );
 
-  logic [1:0]  write_slot;
   logic [4:0]  window_position;
-  logic [7:0]  samples [24];
+  logic [7:0]  samples [32];
 
   // ====================================================================
   // Word slots
   // ====================================================================
-  // Slot k holds stream words k, k + 3, k + 6 and so on.
-  always_ff @(posedge clk) begin
-    if (restart) begin
-      write_slot <= 2'd0;
-    end else if (load) begin
-      write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
-    end
-  end
-
-  for (genvar k = 0; k < 3; k++) begin : g_slot
+  // Slot k holds the buffer words whose address is k modulo 4, so a
+  // stream fetched on from the one before finds its words in place.
+  for (genvar k = 0; k < 4; k++) begin : g_slot
     logic        slot_clk;
     logic [63:0] word;
 
@@ -44,7 +36,7 @@
     // window waits until its own words are loaded into the slots.
     clock_gate u_gate (
       .clk       (clk),
-      .enable    (capture && write_slot == 2'(k)),
+      .enable    (capture && load_slot == 2'(k)),
       .scan_en   (scan_en),
       .reset     (1'b0),
       .gated_clk (slot_clk)
@@ -62,9 +54,8 @@
   // ====================================================================
   // Read window
   // ====================================================================
-  // window_position points at sample b - 1. Before an even stream's first
-  // pair that is the last position of slot 2, which the read controller
-  // masks.
+  // window_position points at sample b - 1, the buffer address of the
+  // head less one, modulo 32.
   // The count arrives late, so it only selects among positions formed
   // ahead. AND-OR keeps synthesis from sharing the adders behind the select.
   logic [4:0] position_plus_one;
@@ -72,9 +63,9 @@
   logic [4:0] position_plus_three;
   logic [4:0] position_advanced;
 
-  assign position_plus_one   = wrap(window_position + 5'd1);
-  assign position_plus_two   = wrap(window_position + 5'd2);
-  assign position_plus_three = wrap(window_position + 5'd3);
+  assign position_plus_one   = window_position + 5'd1;
+  assign position_plus_two   = window_position + 5'd2;
+  assign position_plus_three = window_position + 5'd3;
 
   assign position_advanced = ({5{count == 2'd0}} & window_position)
                            | ({5{count == 2'd1}} & position_plus_one)
@@ -82,19 +73,15 @@
                            | ({5{count == 2'd3}} & position_plus_three);
 
   always_ff @(posedge clk) begin
-    if (restart) begin
-      window_position <= odd_start ? 5'd0 : 5'd23;
+    if (start) begin
+      window_position <= start_head - 5'd1;
     end else if (advance) begin
       window_position <= position_advanced;
     end
   end
 
   for (genvar j = 0; j < 6; j++) begin : g_window
-    assign window[8*j +: 8] = samples[wrap(window_position + 5'(j))];
+    assign window[8*j +: 8] = samples[5'(window_position + 5'(j))];
   end
 
-  function automatic logic [4:0] wrap(logic [4:0] position);
-    return (position >= 5'd24) ? position - 5'd24 : position;
-  endfunction
-
 endmodule
--- a/rtl/fir_equalizer.sv
+++ b/rtl/fir_equalizer.sv
@@ -22,9 +22,15 @@
   // The line runs on to stage 12, where the LMS takes the window of the
   // pair nine places behind the one in stage 3.
   localparam int LMS_LAG = 9;
-  localparam int DEPTH   = LMS_LAG + FIR_TAPS / 2;
+  localparam int HALF    = FIR_TAPS / 2;
+  localparam int DEPTH   = LMS_LAG + HALF;
 
   logic [17:0] history [1:DEPTH];
+  // present[j] holds while entry j of the line holds a pair. Entries 1 to
+  // 3 are those of valid_4, valid_5 and y_valid, kept below.
+  logic        present [4:LMS_LAG];
+  logic        valid_4;
+  logic        valid_5;
 
   always_ff @(posedge clk) begin
     history[1] <= u_valid ? u_pair : 18'd0;
@@ -32,6 +38,46 @@
       history[j] <= history[j-1];
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      for (int j = 4; j <= LMS_LAG; j++)
+        present[j] <= 1'b0;
+    end else begin
+      present[4] <= y_valid;
+      for (int j = 5; j <= LMS_LAG; j++)
+        present[j] <= present[j-1];
+    end
+  end
+
+  // Stream boundaries
+  // One empty cycle can separate two streams, so the pairs of the stream
+  // before are still in the line. A reader sees an entry only while no
+  // empty cycle lies between it and the reader's own pair. The links are
+  // formed a cycle ahead. The FIR's links clear the products as they are
+  // registered, so that their fan-out runs beside the multipliers instead
+  // of in front of them.
+  logic [HALF:1] fir_link;
+  logic [HALF:2] fir_run;
+  logic          lms_link [LMS_LAG+1:DEPTH];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      fir_run <= '0;
+      for (int j = LMS_LAG + 1; j <= DEPTH; j++)
+        lms_link[j] <= 1'b0;
+    end else begin
+      fir_run[2] <= u_valid && valid_4;
+      for (int j = 3; j <= HALF; j++)
+        fir_run[j] <= u_valid && fir_run[j-1];
+      lms_link[LMS_LAG+1] <= present[LMS_LAG];
+      for (int j = LMS_LAG + 2; j <= DEPTH; j++)
+        lms_link[j] <= present[LMS_LAG] && lms_link[j-1];
+    end
+  end
+
+  // The first link is valid_4 itself.
+  assign fir_link = {fir_run, valid_4};
+
   // Newest first: sample 2j is the later half of pair j, 2j+1 the earlier.
   logic [8:0] samples [2*DEPTH+2];
 
@@ -46,7 +92,10 @@
 
   always_comb begin
     for (int i = 0; i <= FIR_TAPS; i++)
-      lms_samples[9*i +: 9] = samples[2*LMS_LAG + i];
+      if (i < 2 || lms_link[LMS_LAG + i/2])
+        lms_samples[9*i +: 9] = samples[2*LMS_LAG + i];
+      else
+        lms_samples[9*i +: 9] = 9'd0;
   end
 
   // ====================================================================
@@ -64,45 +113,87 @@
 
   logic signed [20:0] product_first_4  [FIR_TAPS];
   logic signed [20:0] product_second_4 [FIR_TAPS];
-  logic               valid_4;
 
-  always_ff @(posedge clk) begin
-    for (int k = 0; k < FIR_TAPS; k++) begin
-      product_first_4[k]  <= product_first[k];
-      product_second_4[k] <= product_second[k];
+  // A product of sample i >= 2 counts only while fir_link[i/2] holds.
+  // Each tap's product registers are named in a block of their own.
+  for (genvar k = 0; k < FIR_TAPS; k++) begin : g_product
+    logic signed [20:0] first_4;
+    logic signed [20:0] second_4;
+
+    always_ff @(posedge clk) begin
+      first_4  <= (k + 1 < 2 || fir_link[(k + 1) / 2]) ? product_first[k]  : 21'sd0;
+      second_4 <= (k < 2     || fir_link[k / 2])       ? product_second[k] : 21'sd0;
     end
+
+    assign product_first_4[k]  = first_4;
+    assign product_second_4[k] = second_4;
   end
 
   // ====================================================================
   // Stage 5: partial sums
   // ====================================================================
-  localparam int HALF = FIR_TAPS / 2;
+  // Each half's products are added in a carry-save chain and one
+  // parallel-prefix (Kogge-Stone) adder, written out in gates: the sum is
+  // the same modulo 2**24 as a chain of adders, and its depth is HALF - 2
+  // full adders and five prefix levels in whatever form synthesis meets it.
+  // Written as a chain of '+', the sum was 27 gates deep on the asym
+  // partition's worst path at global route in run REL17.
+  function automatic logic [47:0] carry_save(logic [23:0] a, logic [23:0] b, logic [23:0] c);
+    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
+  endfunction
+
+  // Group generate and propagate over distances 1, 2, 4, 8 and 16; a
+  // group that reaches bit 0 keeps its final generate, and its propagate
+  // is no longer read.
+  function automatic logic [23:0] prefix_sum(logic [23:0] a, logic [23:0] b);
+    logic [23:0] half_sum, group_generate, group_propagate;
+    half_sum        = a ^ b;
+    group_generate  = a & b;
+    group_propagate = half_sum;
+    for (int distance = 1; distance < 24; distance = 2 * distance) begin
+      group_generate  = group_generate | (group_propagate & (group_generate << distance));
+      group_propagate = group_propagate & (group_propagate << distance);
+    end
+    return half_sum ^ (group_generate << 1);
+  endfunction
 
-  logic signed [23:0] early_first;
-  logic signed [23:0] late_first;
-  logic signed [23:0] early_second;
-  logic signed [23:0] late_second;
+  function automatic logic [23:0] half_total(logic [24*HALF-1:0] terms);
+    logic [23:0] sum, carry;
+    sum   = terms[23:0];
+    carry = terms[47:24];
+    for (int k = 2; k < HALF; k++)
+      {sum, carry} = carry_save(sum, carry, terms[24*k +: 24]);
+    return prefix_sum(sum, carry);
+  endfunction
+
+  logic [24*HALF-1:0] early_first_terms;
+  logic [24*HALF-1:0] early_second_terms;
+  logic [24*HALF-1:0] late_first_terms;
+  logic [24*HALF-1:0] late_second_terms;
 
   always_comb begin
-    early_first  = 24'sd0;
-    late_first   = 24'sd0;
-    early_second = 24'sd0;
-    late_second  = 24'sd0;
     for (int k = 0; k < HALF; k++) begin
-      early_first  = early_first  + 24'(product_first_4[k]);
-      early_second = early_second + 24'(product_second_4[k]);
-    end
-    for (int k = HALF; k < FIR_TAPS; k++) begin
-      late_first  = late_first  + 24'(product_first_4[k]);
-      late_second = late_second + 24'(product_second_4[k]);
+      early_first_terms[24*k +: 24]  = 24'(product_first_4[k]);
+      early_second_terms[24*k +: 24] = 24'(product_second_4[k]);
+      late_first_terms[24*k +: 24]   = 24'(product_first_4[HALF + k]);
+      late_second_terms[24*k +: 24]  = 24'(product_second_4[HALF + k]);
     end
   end
 
+  logic signed [23:0] early_first;
+  logic signed [23:0] late_first;
+  logic signed [23:0] early_second;
+  logic signed [23:0] late_second;
+
+  assign early_first  = half_total(early_first_terms);
+  assign early_second = half_total(early_second_terms);
+  assign late_first   = half_total(late_first_terms);
+  assign late_second  = half_total(late_second_terms);
+
   logic signed [23:0] early_first_5;
   logic signed [23:0] late_first_5;
   logic signed [23:0] early_second_5;
   logic signed [23:0] late_second_5;
-  logic               valid_5;
 
   always_ff @(posedge clk) begin
     early_first_5  <= early_first;
