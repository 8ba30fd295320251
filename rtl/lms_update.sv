// ----------------------------------------------------------------------
// lms_update.sv           Sign-error LMS for FIR and cross taps
// ----------------------------------------------------------------------

module lms_update #(
  parameter int FIR_TAPS = 10
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [19:0]               det_soft,
  input  logic [1:0]                det_decision,
  input  logic                      det_valid,
  input  logic [9*(FIR_TAPS+1)-1:0] lms_samples,
  input  logic [8:0]                west_window,
  input  logic [8:0]                east_window,
  input  logic                      cfg_fir_lms,
  input  logic                      cfg_cross_lms,
  input  logic [2:0]                cfg_mu,
  input  logic [2:0]                cfg_xmu,
  input  logic                      fir_tap_load,
  input  logic [3:0]                fir_tap_index,
  input  logic [11:0]               fir_tap_value,
  input  logic                      cross_tap_load,
  input  logic [2:0]                cross_tap_index,
  input  logic [7:0]                cross_tap_value,
  output logic [12*FIR_TAPS-1:0]    fir_taps,
  output logic [63:0]               cross_taps,
  output logic                      busy
);

  localparam int FIXED_TAP = 4;

  // ====================================================================
  // Error signs
  // ====================================================================
  // The signs are applied to the samples at once, so stage 13 holds the
  // signed gradient of each tap and the update has only the step left.
  logic decision_last;

  logic signed [10:0] target         [2];
  logic signed [10:0] error          [2];
  logic        [1:0]  error_positive;
  logic        [1:0]  error_negative;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      target[j] = det_decision[j] ? 11'(tdmr_pkg::TARGET_G0) : -11'(tdmr_pkg::TARGET_G0);
      if ((j == 0) ? decision_last : det_decision[0])
        target[j] = target[j] + 11'(tdmr_pkg::TARGET_G1);
      else
        target[j] = target[j] - 11'(tdmr_pkg::TARGET_G1);
      error[j]          = 11'(signed'(det_soft[10*j +: 10])) - target[j];
      error_positive[j] = !error[j][10] && (error[j] != 11'sd0);
      error_negative[j] = error[j][10];
    end
  end

  logic valid_13;

  always_ff @(posedge clk) begin
    decision_last <= det_decision[1];
    if (reset)
      valid_13 <= 1'b0;
    else
      valid_13 <= det_valid;
  end

  assign busy = valid_13;

  logic fir_update;
  logic cross_update;

  assign fir_update   = valid_13 & cfg_fir_lms;
  assign cross_update = valid_13 & cfg_cross_lms;

  // ====================================================================
  // FIR taps
  // ====================================================================
  // Sample i of the window is u[2q+1-i], so tap k takes i = k+1 for the
  // first error and i = k for the second.
  logic signed [8:0] samples [FIR_TAPS+1];

  always_comb begin
    for (int i = 0; i <= FIR_TAPS; i++)
      samples[i] = lms_samples[9*i +: 9];
  end

  for (genvar k = 0; k < FIR_TAPS; k++) begin : fir_tap
    logic        load;
    logic        enable;
    logic        gated_clk;
    logic [11:0] coefficient;

    assign load = fir_tap_load && (fir_tap_index == 4'(k));

    // Tap 4 only loads, so it keeps just the coefficient.
    if (k == FIXED_TAP) begin : fixed
      assign enable = load;

      always_ff @(posedge gated_clk) begin
        if (reset)
          coefficient <= tdmr_pkg::FIR_TAP_RESET[k];
        else
          coefficient <= fir_tap_value;
      end
    end else begin : adaptive
      logic signed [9:0]  term_first;
      logic signed [9:0]  term_second;
      logic signed [9:0]  gradient;
      logic signed [9:0]  gradient_13;
      logic signed [16:0] step;
      logic signed [24:0] updated;
      logic signed [23:0] accumulator;

      // A negative error takes ~u and adds the 1 as a carry.
      assign term_first  = (error_positive[0] || error_negative[0])
                         ? 10'(signed'(samples[k+1] ^ {9{error_negative[0]}})) : 10'sd0;
      assign term_second = (error_positive[1] || error_negative[1])
                         ? 10'(signed'(samples[k] ^ {9{error_negative[1]}})) : 10'sd0;
      assign gradient    = term_first + term_second
                         + 10'(error_negative[0]) + 10'(error_negative[1]);

      always_ff @(posedge clk) begin
        gradient_13 <= gradient;
      end

      assign step    = 17'(gradient_13) <<< cfg_mu;
      assign updated = 25'(accumulator) - 25'(step);
      assign enable  = fir_update | load;

      always_ff @(posedge gated_clk) begin
        if (reset)
          accumulator <= {tdmr_pkg::FIR_TAP_RESET[k], 12'd0};
        else if (load)
          accumulator <= {fir_tap_value, 12'd0};
        else if (updated[24] == updated[23])
          accumulator <= 24'(updated);
        else
          accumulator <= updated[24] ? -24'sd8388608 : 24'sd8388607;
      end

      assign coefficient = accumulator[23:12];
    end

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .reset     (reset),
      .gated_clk (gated_clk)
    );

    assign fir_taps[12*k +: 12] = coefficient;
  end

  // ====================================================================
  // Cross taps
  // ====================================================================
  // Flat neighbor view of bits 2q-2 to 2q+3: bit 2q+m is entry m+2.
  logic [5:0] west_bits;
  logic [5:0] east_bits;
  logic [5:0] west_present;
  logic [5:0] east_present;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      west_bits[b]    = west_window[3*(b/2) + b%2];
      east_bits[b]    = east_window[3*(b/2) + b%2];
      west_present[b] = west_window[3*(b/2) + 2];
      east_present[b] = east_window[3*(b/2) + 2];
    end
  end

  // Taps 0 to 3 are west lags -2 to +1, taps 4 to 7 the same for east.
  for (genvar i = 0; i < 8; i++) begin : cross_tap
    localparam int LAG = i % 4;

    logic               load;
    logic               enable;
    logic               gated_clk;
    logic [5:0]         bits;
    logic [5:0]         present;
    logic signed [2:0]  gradient;
    logic signed [2:0]  gradient_13;
    logic signed [9:0]  step;
    logic signed [14:0] updated;
    logic signed [13:0] accumulator;

    assign bits    = (i < 4) ? west_bits    : east_bits;
    assign present = (i < 4) ? west_present : east_present;

    always_comb begin
      gradient = 3'sd0;
      for (int j = 0; j < 2; j++) begin
        if (present[j+LAG] && (error_positive[j] || error_negative[j])) begin
          if (error_positive[j] == bits[j+LAG])
            gradient = gradient + 3'sd1;
          else
            gradient = gradient - 3'sd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      gradient_13 <= gradient;
    end

    assign step    = 10'(gradient_13) <<< cfg_xmu;
    assign updated = 15'(accumulator) + 15'(step);
    assign load    = cross_tap_load && (cross_tap_index == 3'(i));
    assign enable  = cross_update | load;

    always_ff @(posedge gated_clk) begin
      if (reset)
        accumulator <= 14'sd0;
      else if (load)
        accumulator <= {cross_tap_value, 6'd0};
      else if (updated[14] == updated[13])
        accumulator <= 14'(updated);
      else
        accumulator <= updated[14] ? -14'sd8192 : 14'sd8191;
    end

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .reset     (reset),
      .gated_clk (gated_clk)
    );

    assign cross_taps[8*i +: 8] = accumulator[13:6];
  end

endmodule
