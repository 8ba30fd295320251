// ----------------------------------------------------------------------
// timing_loop.sv          Mueller-Mueller timing loop and phase register
// ----------------------------------------------------------------------

module timing_loop (
  input  logic        clk,
  input  logic        reset,
  input  logic        issue,
  output logic [1:0]  consume,
  output logic [4:0]  phase_first,
  output logic [4:0]  phase_second,
  output logic [1:0]  step_second,
  input  logic [19:0] y_pair,
  input  logic [1:0]  decision,
  input  logic        decision_valid,
  input  logic        cfg_loop,
  input  logic [7:0]  cfg_kp,
  input  logic [7:0]  cfg_ki,
  output logic [15:0] status_frequency,
  output logic [15:0] status_phase
);

  // ====================================================================
  // Stage 9: Mueller-Mueller terms
  // ====================================================================
  // Targets are kept in units of G1 = 32, as 2 sgn(d[n]) + sgn(d[n-1]).
  // In two's complement that is {~d[n], d[n-1], 1}.
  logic signed [9:0] y_first;
  logic signed [9:0] y_second;
  logic signed [2:0] weight_first;
  logic signed [2:0] weight_second;

  logic signed [9:0] y_last;
  logic signed [2:0] weight_last;
  logic              decision_last;

  assign y_first       = y_pair[9:0];
  assign y_second      = y_pair[19:10];
  assign weight_first  = {~decision[0], decision_last, 1'b1};
  assign weight_second = {~decision[1], decision[0], 1'b1};

  // An empty pair leaves zero history, so tau of a stream's first bit is 0.
  always_ff @(posedge clk) begin
    decision_last <= decision[1];
    if (decision_valid) begin
      y_last      <= y_second;
      weight_last <= weight_second;
    end else begin
      y_last      <= 10'sd0;
      weight_last <= 3'sd0;
    end
  end

  logic signed [11:0] term_current_first;
  logic signed [11:0] term_last_first;
  logic signed [11:0] term_current_second;
  logic signed [11:0] term_last_second;
  logic               valid_9;

  always_ff @(posedge clk) begin
    term_current_first  <= 12'(y_first)  * 12'(weight_last);
    term_last_first     <= 12'(y_last)   * 12'(weight_first);
    term_current_second <= 12'(y_second) * 12'(weight_first);
    term_last_second    <= 12'(y_first)  * 12'(weight_second);
  end

  // ====================================================================
  // Stage 10: timing error
  // ====================================================================
  // tau is 32 times the weighted sum, so e = sum >>> 1.
  logic signed [13:0] tau_sum;
  logic signed [12:0] error;
  logic               valid_10;

  assign tau_sum = 14'(term_current_first) - 14'(term_last_first)
                 + 14'(term_current_second) - 14'(term_last_second);

  always_ff @(posedge clk) begin
    if (reset || !valid_9 || !cfg_loop)
      error <= 13'sd0;
    else
      error <= 13'(tau_sum >>> 1);
  end

  // ====================================================================
  // Stage 11: loop filter
  // ====================================================================
  logic signed [25:0] integrator;
  logic signed [14:0] loop_output;
  logic               valid_11;

  logic signed [21:0] proportional;
  logic signed [26:0] integral;

  assign proportional = 22'(error) * 22'(signed'(cfg_kp)) + 22'(integrator >>> 10);
  assign integral     = 27'(integrator) + 27'(error) * 27'(signed'(cfg_ki));

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_output <= 15'sd0;
      integrator  <= 26'sd0;
    end else begin
      if (proportional > 22'sd16383)
        loop_output <= 15'sd16383;
      else if (proportional < -22'sd16383)
        loop_output <= -15'sd16383;
      else
        loop_output <= 15'(proportional);

      if (integral > 27'sd33554431)
        integrator <= 26'sd33554431;
      else if (integral < -27'sd33554432)
        integrator <= -26'sd33554432;
      else
        integrator <= 26'(integral);
    end
  end

  // ====================================================================
  // Phase register
  // ====================================================================
  // Positions are taken relative to one and two samples ahead of the
  // phase, so only the loop output's excursion needs the extra bits.
  logic        [15:0] phase;
  logic signed [17:0] position_second;
  logic signed [17:0] position_next;

  assign position_second = signed'(18'(phase)) + 18'(loop_output);
  assign position_next   = signed'(18'(phase)) + 18'(loop_output) * 18'sd2;

  assign phase_first  = phase[15:11];
  assign phase_second = position_second[15:11];
  assign step_second  = 2'(position_second >>> 16) + 2'd1;
  assign consume      = 2'(position_next >>> 16) + 2'd2;

  // Held at 0 between streams, so every stream starts at phase 0.
  always_ff @(posedge clk) begin
    if (reset || !issue)
      phase <= 16'd0;
    else
      phase <= position_next[15:0];
  end

  // ====================================================================
  // Status
  // ====================================================================
  assign status_frequency = integrator[25:10];
  assign status_phase     = phase;

  // ====================================================================
  // Valid
  // ====================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_9  <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
    end else begin
      valid_9  <= decision_valid;
      valid_10 <= valid_9;
      valid_11 <= valid_10;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================
  // A pair in the loop output register must have entered stage 0 eleven
  // cycles before, so that its error is in the phase twelve cycles after.
  logic [11:0] issue_history;

  always_ff @(posedge clk) begin
    if (reset)
      issue_history <= 12'd0;
    else
      issue_history <= {issue_history[10:0], issue};
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (valid_11 == issue_history[11])
        else $error("timing loop: loop output out of step with stage 0");
      if (issue)
        assert (consume != 2'd0)
          else $error("timing loop: consume %0d outside 1 to 3", consume);
    end
  end

endmodule
