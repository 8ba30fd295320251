// ----------------------------------------------------------------------
// sync_correlator.sv      Sync-mark correlator of one lane
// ----------------------------------------------------------------------

module sync_correlator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] sync_pattern,
  input  logic [4:0]  sync_threshold,
  input  logic [1:0]  decision,
  input  logic        valid,
  output logic        mark,
  output logic        mark_bit,
  output logic        stream_end
);

  // A window counts only once it holds 16 decisions of the running
  // stream, which takes 8 pairs for the window ending on bit 1 and 9 for
  // the one ending on bit 0.
  localparam logic [3:0] FILL_LATE  = 4'd8;
  localparam logic [3:0] FILL_EARLY = 4'd9;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'b000, bits[i]};
    end
  endfunction

  // ====================================================================
  // Stream tracking
  // ====================================================================
  logic enabled;
  logic valid_1;
  logic tracking;

  // A stream that is already running when the correlator is enabled is
  // skipped to its end, because its mark may have passed.
  always_ff @(posedge clk) begin
    if (reset) begin
      enabled  <= 1'b0;
      valid_1  <= 1'b0;
      tracking <= 1'b0;
    end else begin
      enabled  <= enable;
      valid_1  <= valid;
      tracking <= valid & enabled & (tracking | ~valid_1);
    end
  end

  // ====================================================================
  // Stage 1: decision history
  // ====================================================================
  logic capture;
  logic history_clk;

  assign capture = valid & enabled;

  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (history_clk)
  );

  logic [16:0] history;
  logic [3:0]  fill;
  logic [15:0] pattern;
  logic [4:0]  threshold;

  // Local copies of the pattern and threshold keep the long static nets
  // from the ring master out of the match paths.
  always_ff @(posedge history_clk) begin
    history   <= {history[14:0], decision[0], decision[1]};
    pattern   <= sync_pattern;
    threshold <= sync_threshold;
    if (!tracking) begin
      fill <= 4'd1;
    end else if (fill != FILL_EARLY) begin
      fill <= fill + 4'd1;
    end
  end

  // ====================================================================
  // Stage 2: partial match counts
  // ====================================================================
  logic [15:0] match_early;
  logic [15:0] match_late;

  assign match_early = ~(history[16:1] ^ pattern);
  assign match_late  = ~(history[15:0] ^ pattern);

  logic count_clk;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (tracking),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (count_clk)
  );

  logic [3:0] early_high;
  logic [3:0] early_low;
  logic [3:0] late_high;
  logic [3:0] late_low;

  always_ff @(posedge count_clk) begin
    early_high <= ones(match_early[15:8]);
    early_low  <= ones(match_early[7:0]);
    late_high  <= ones(match_late[15:8]);
    late_low   <= ones(match_late[7:0]);
  end

  logic       valid_2;
  logic [1:0] eligible;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2  <= 1'b0;
      eligible <= 2'b00;
    end else begin
      valid_2     <= valid_1;
      eligible[0] <= tracking & (fill == FILL_EARLY);
      eligible[1] <= tracking & (fill >= FILL_LATE);
    end
  end

  // ====================================================================
  // Stage 3: threshold
  // ====================================================================
  logic [4:0] early_count;
  logic [4:0] late_count;

  assign early_count = {1'b0, early_high} + {1'b0, early_low};
  assign late_count  = {1'b0, late_high} + {1'b0, late_low};

  logic       valid_3;
  logic [1:0] hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_3 <= 1'b0;
      hit     <= 2'b00;
    end else begin
      valid_3 <= valid_2;
      hit[0]  <= eligible[0] & (early_count >= threshold);
      hit[1]  <= eligible[1] & (late_count >= threshold);
    end
  end

  // ====================================================================
  // Mark
  // ====================================================================
  logic valid_4;
  logic found;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_4 <= 1'b0;
      found   <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      found   <= valid_3 & (found | hit[0] | hit[1]);
    end
  end

  assign mark       = (hit[0] | hit[1]) & ~found;
  assign mark_bit   = ~hit[0];
  assign stream_end = valid_4 & ~valid_3;

endmodule
