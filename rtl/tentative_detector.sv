// ----------------------------------------------------------------------
// tentative_detector.sv   Look-ahead slicer with neighbor feedback
// ----------------------------------------------------------------------

module tentative_detector (
  input  logic        clk,
  input  logic        reset,
  input  logic [19:0] y_pair,
  input  logic        y_valid,
  input  logic [15:0] west_taps,
  input  logic [15:0] east_taps,
  input  logic        cfg_detector_feedback,
  input  logic [1:0]  west_decision_in,
  input  logic        west_valid_in,
  input  logic [1:0]  east_decision_in,
  input  logic        east_valid_in,
  output logic [1:0]  decision,
  output logic        candidate_valid,
  output logic        decision_valid,
  output logic        busy
);

  // ====================================================================
  // Stage 7: candidates
  // ====================================================================
  // Candidate index {own, west pair, east pair}. For the first bit, own
  // is the previous pair's second decision. For the second bit it is the
  // first bit's decision, and only the later neighbor bits matter.
  logic signed [9:0]  y_first;
  logic signed [9:0]  y_second;
  logic signed [7:0]  west_lag2;
  logic signed [7:0]  west_lag1;
  logic signed [7:0]  east_lag2;
  logic signed [7:0]  east_lag1;

  assign y_first   = y_pair[9:0];
  assign y_second  = y_pair[19:10];
  assign west_lag2 = west_taps[7:0];
  assign west_lag1 = west_taps[15:8];
  assign east_lag2 = east_taps[7:0];
  assign east_lag1 = east_taps[15:8];

  // Own bias and neighbor terms
  logic signed [11:0] bias_first  [2];
  logic signed [11:0] bias_second [2];
  logic signed [11:0] west_first  [4];
  logic signed [11:0] east_first  [4];
  logic signed [11:0] west_second [4];
  logic signed [11:0] east_second [4];

  always_comb begin
    for (int own = 0; own < 2; own++) begin
      bias_first[own]  = 12'(y_first)  + ((own == 1) ? -12'sd32 : 12'sd32);
      bias_second[own] = 12'(y_second) + ((own == 1) ? -12'sd32 : 12'sd32);
    end

    for (int pair = 0; pair < 4; pair++) begin
      west_first[pair]  = (pair[0] ? 12'(west_lag2) : -12'(west_lag2))
                        + (pair[1] ? 12'(west_lag1) : -12'(west_lag1));
      east_first[pair]  = (pair[0] ? 12'(east_lag2) : -12'(east_lag2))
                        + (pair[1] ? 12'(east_lag1) : -12'(east_lag1));
      west_second[pair] = pair[1] ? 12'(west_lag2) : -12'(west_lag2);
      east_second[pair] = pair[1] ? 12'(east_lag2) : -12'(east_lag2);
    end
  end

  // Slicer for each feedback case
  logic [31:0] both_first;
  logic [31:0] both_second;
  logic [31:0] west_only_first;
  logic [31:0] west_only_second;
  logic [31:0] east_only_first;
  logic [31:0] east_only_second;
  logic [31:0] none_first;
  logic [31:0] none_second;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      both_first[index]       = bias_first[index/16] - west_first[(index/4)%4]
                              - east_first[index%4] >= 12'sd0;
      both_second[index]      = bias_second[index/16] - west_second[(index/4)%4]
                              - east_second[index%4] >= 12'sd0;
      west_only_first[index]  = bias_first[index/16]  - west_first[(index/4)%4]  >= 12'sd0;
      west_only_second[index] = bias_second[index/16] - west_second[(index/4)%4] >= 12'sd0;
      east_only_first[index]  = bias_first[index/16]  - east_first[index%4]      >= 12'sd0;
      east_only_second[index] = bias_second[index/16] - east_second[index%4]     >= 12'sd0;
      none_first[index]       = bias_first[index/16]  >= 12'sd0;
      none_second[index]      = bias_second[index/16] >= 12'sd0;
    end
  end

  // The neighbor valids arrive late from the pins, so they pick among
  // finished slicer results instead of gating the cross terms.
  logic        west_feedback;
  logic        east_feedback;
  logic [31:0] candidates_first;
  logic [31:0] candidates_second;

  assign west_feedback = west_valid_in & cfg_detector_feedback;
  assign east_feedback = east_valid_in & cfg_detector_feedback;

  always_comb begin
    case ({west_feedback, east_feedback})
      2'b11:   begin
        candidates_first  = both_first;
        candidates_second = both_second;
      end
      2'b10:   begin
        candidates_first  = west_only_first;
        candidates_second = west_only_second;
      end
      2'b01:   begin
        candidates_first  = east_only_first;
        candidates_second = east_only_second;
      end
      default: begin
        candidates_first  = none_first;
        candidates_second = none_second;
      end
    endcase
  end

  // An empty stage 7 holds zero candidates, which clears the decision
  // register one cycle later without logic on the neighbor pin path.
  logic [31:0] candidates_first_7;
  logic [31:0] candidates_second_7;

  always_ff @(posedge clk) begin
    if (reset || !y_valid) begin
      candidates_first_7  <= 32'd0;
      candidates_second_7 <= 32'd0;
    end else begin
      candidates_first_7  <= candidates_first;
      candidates_second_7 <= candidates_second;
    end
  end

  // ====================================================================
  // Stage 8: decision select
  // ====================================================================
  // Multiplexers only, own decision first, because the neighbor pins
  // arrive last. The tree is written with conditional operators so that
  // an unknown select between equal candidates resolves after reset.
  function automatic logic select_pair(logic [3:0] options, logic [1:0] pick);
    return pick[1] ? (pick[0] ? options[3] : options[2])
                   : (pick[0] ? options[1] : options[0]);
  endfunction

  function automatic logic select_neighbors(logic [15:0] options, logic [1:0] west,
                                            logic [1:0] east);
    logic [3:0] by_west;
    for (int w = 0; w < 4; w++)
      by_west[w] = select_pair(options[4*w +: 4], east);
    return select_pair(by_west, west);
  endfunction

  logic [15:0] first_by_own;
  logic        decision_first;
  logic        second_if_one;
  logic        second_if_zero;

  assign first_by_own   = decision[1] ? candidates_first_7[31:16] : candidates_first_7[15:0];
  assign decision_first = select_neighbors(first_by_own, west_decision_in, east_decision_in);
  assign second_if_one  = select_neighbors(candidates_second_7[31:16], west_decision_in,
                                           east_decision_in);
  assign second_if_zero = select_neighbors(candidates_second_7[15:0], west_decision_in,
                                           east_decision_in);

  always_ff @(posedge clk) begin
    decision <= {decision_first ? second_if_one : second_if_zero, decision_first};
  end

  // ====================================================================
  // Valid
  // ====================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      decision_valid  <= 1'b0;
    end else begin
      candidate_valid <= y_valid;
      decision_valid  <= candidate_valid;
    end
  end

  assign busy = candidate_valid | decision_valid;

endmodule
