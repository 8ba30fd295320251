// ----------------------------------------------------------------------
// iti_canceller.sv        Intertrack interference canceller
// ----------------------------------------------------------------------

module iti_canceller (
  input  logic        clk,
  input  logic        reset,
  input  logic [19:0] y_pair,
  input  logic [1:0]  decision,
  input  logic        decision_valid,
  input  logic [63:0] cross_taps,
  input  logic        cfg_canceller,
  input  logic [1:0]  west_decision_in,
  input  logic        west_valid_in,
  input  logic [1:0]  east_decision_in,
  input  logic        east_valid_in,
  output logic [19:0] det_soft,
  output logic [1:0]  det_decision,
  output logic        det_valid,
  output logic [8:0]  west_window,
  output logic [8:0]  east_window,
  output logic        busy
);

  // ====================================================================
  // Neighbor pairs
  // ====================================================================
  // A neighbor's valid leads its decision register by one cycle, so the
  // valid is registered once before it joins the pair. Each entry holds
  // {valid, d1, d0}, newest first.
  localparam int PAIRS = 5;

  logic       west_valid;
  logic       east_valid;
  logic [2:0] west_pairs [PAIRS];
  logic [2:0] east_pairs [PAIRS];

  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= west_valid_in;
      east_valid <= east_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int j = 0; j < PAIRS; j++) begin
        west_pairs[j] <= 3'd0;
        east_pairs[j] <= 3'd0;
      end
    end else begin
      west_pairs[0] <= {west_valid, west_decision_in};
      east_pairs[0] <= {east_valid, east_decision_in};
      for (int j = 1; j < PAIRS; j++) begin
        west_pairs[j] <= west_pairs[j-1];
        east_pairs[j] <= east_pairs[j-1];
      end
    end
  end

  // Stage 12 view for the cross-tap LMS: pairs q-1, q and q+1. CANCELLER
  // follows the pair from stage 10, where the estimate took it.
  logic canceller_11;
  logic canceller_12;

  always_ff @(posedge clk) begin
    canceller_11 <= cfg_canceller;
    canceller_12 <= canceller_11;
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      west_window[3*j +: 3] = {west_pairs[4-j][2] & canceller_12, west_pairs[4-j][1:0]};
      east_window[3*j +: 3] = {east_pairs[4-j][2] & canceller_12, east_pairs[4-j][1:0]};
    end
  end

  // ====================================================================
  // Stage 11: interference estimates
  // ====================================================================
  // In stage 10 the entries 2, 1 and 0 hold pairs q-1, q and q+1, so bit
  // 2q+m of a neighbor is bit m+2 of this flat view.
  logic [5:0] west_bits;
  logic [5:0] east_bits;
  logic [5:0] west_present;
  logic [5:0] east_present;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      west_bits[b]    = west_pairs[2 - b/2][b%2];
      east_bits[b]    = east_pairs[2 - b/2][b%2];
      west_present[b] = west_pairs[2 - b/2][2] & cfg_canceller;
      east_present[b] = east_pairs[2 - b/2][2] & cfg_canceller;
    end
  end

  // Each term is +x or -x. A negative term is taken as ~x and its +1 is
  // counted, so the four lags sum in one carry-save tree.
  logic signed [10:0] west_estimate [2];
  logic signed [10:0] east_estimate [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      west_estimate[j] = 11'sd0;
      east_estimate[j] = 11'sd0;
      for (int lag = 0; lag < 4; lag++) begin
        west_estimate[j] = west_estimate[j]
                         + (west_present[j+lag] ? 11'(signed'(cross_taps[8*lag +: 8] ^ {8{~west_bits[j+lag]}}))
                                                : 11'sd0)
                         + 11'(west_present[j+lag] && !west_bits[j+lag]);
        east_estimate[j] = east_estimate[j]
                         + (east_present[j+lag] ? 11'(signed'(cross_taps[32 + 8*lag +: 8] ^ {8{~east_bits[j+lag]}}))
                                                : 11'sd0)
                         + 11'(east_present[j+lag] && !east_bits[j+lag]);
      end
    end
  end

  // ====================================================================
  // Delay to stage 12
  // ====================================================================
  logic [19:0] y_9;
  logic [19:0] y_10;
  logic [19:0] y_11;
  logic [1:0]  decision_9;
  logic [1:0]  decision_10;
  logic [1:0]  decision_11;

  logic signed [10:0] west_estimate_11 [2];
  logic signed [10:0] east_estimate_11 [2];

  always_ff @(posedge clk) begin
    y_9              <= y_pair;
    y_10             <= y_9;
    y_11             <= y_10;
    decision_9       <= decision;
    decision_10      <= decision_9;
    decision_11      <= decision_10;
    det_decision     <= decision_11;
    for (int j = 0; j < 2; j++) begin
      west_estimate_11[j] <= west_estimate[j];
      east_estimate_11[j] <= east_estimate[j];
    end
  end

  // ====================================================================
  // Stage 12: soft output
  // ====================================================================
  logic signed [12:0] difference [2];
  logic signed [9:0]  soft_sample [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      difference[j] = 13'(signed'(y_11[10*j +: 10])) - 13'(west_estimate_11[j])
                    - 13'(east_estimate_11[j]);
      if (difference[j][12:9] == {4{difference[j][12]}})
        soft_sample[j] = 10'(difference[j]);
      else
        soft_sample[j] = difference[j][12] ? -10'sd512 : 10'sd511;
    end
  end

  always_ff @(posedge clk) begin
    det_soft <= {soft_sample[1], soft_sample[0]};
  end

  // ====================================================================
  // Valid
  // ====================================================================
  logic valid_9;
  logic valid_10;
  logic valid_11;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_9   <= 1'b0;
      valid_10  <= 1'b0;
      valid_11  <= 1'b0;
      det_valid <= 1'b0;
    end else begin
      valid_9   <= decision_valid;
      valid_10  <= valid_9;
      valid_11  <= valid_10;
      det_valid <= valid_11;
    end
  end

  assign busy = valid_9 | valid_10 | valid_11 | det_valid;

endmodule
