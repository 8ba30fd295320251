// ----------------------------------------------------------------------
// interpolator.sv         Polyphase interpolator, two outputs a cycle
// ----------------------------------------------------------------------

module interpolator (
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] window,
  input  logic        issue,
  input  logic [4:0]  phase_first,
  input  logic [4:0]  phase_second,
  input  logic [1:0]  step_second,
  output logic [17:0] u_pair,
  output logic        u_valid,
  output logic        busy
);

  // ====================================================================
  // Stage 0: window and phases
  // ====================================================================
  logic [47:0] window_0;
  logic [4:0]  phase_first_0;
  logic [4:0]  phase_second_0;
  logic [1:0]  step_second_0;
  logic        valid_0;

  always_ff @(posedge clk) begin
    window_0       <= window;
    phase_first_0  <= phase_first;
    phase_second_0 <= phase_second;
    step_second_0  <= step_second;
  end

  // ====================================================================
  // Stage 1: coefficients and selected taps
  // ====================================================================
  // Per output: {negated tap 0, tap 1, tap 2, negated tap 3}
  logic [19:0] rom_first;
  logic [19:0] rom_second;

  interp_coeff_rom u_rom_first (
    .phase         (phase_first_0),
    .negative_tap0 (rom_first[19:17]),
    .tap1          (rom_first[16:10]),
    .tap2          (rom_first[9:3]),
    .negative_tap3 (rom_first[2:0])
  );

  interp_coeff_rom u_rom_second (
    .phase         (phase_second_0),
    .negative_tap0 (rom_second[19:17]),
    .tap1          (rom_second[16:10]),
    .tap2          (rom_second[9:3]),
    .negative_tap3 (rom_second[2:0])
  );

  logic [31:0] samples_second;

  always_comb begin
    if (step_second_0[1])
      samples_second = window_0[47:16];
    else if (step_second_0[0])
      samples_second = window_0[39:8];
    else
      samples_second = window_0[31:0];
  end

  logic [19:0] coefficients_first_1;
  logic [19:0] coefficients_second_1;
  logic [31:0] samples_first_1;
  logic [31:0] samples_second_1;
  logic        valid_1;

  always_ff @(posedge clk) begin
    coefficients_first_1  <= rom_first;
    coefficients_second_1 <= rom_second;
    samples_first_1       <= window_0[31:0];
    samples_second_1      <= samples_second;
  end

  // ====================================================================
  // Stage 2: products
  // ====================================================================
  // Inner taps lie within [0, 64] and outer ones within [-7, 0], so the
  // products fit 14 and 11 bits.
  function automatic logic signed [13:0] inner_product(logic [6:0] tap, logic [7:0] sample);
    return 14'(signed'({1'b0, tap})) * 14'(signed'(sample));
  endfunction

  function automatic logic signed [10:0] outer_product(logic [2:0] tap, logic [7:0] sample);
    return 11'(signed'({1'b0, tap})) * 11'(signed'(sample));
  endfunction

  logic signed [10:0] outer_first_2  [2];
  logic signed [13:0] inner_first_2  [2];
  logic signed [10:0] outer_second_2 [2];
  logic signed [13:0] inner_second_2 [2];
  logic               valid_2;

  always_ff @(posedge clk) begin
    outer_first_2[0]  <= outer_product(coefficients_first_1[19:17], samples_first_1[7:0]);
    inner_first_2[0]  <= inner_product(coefficients_first_1[16:10], samples_first_1[15:8]);
    inner_first_2[1]  <= inner_product(coefficients_first_1[9:3],   samples_first_1[23:16]);
    outer_first_2[1]  <= outer_product(coefficients_first_1[2:0],   samples_first_1[31:24]);
    outer_second_2[0] <= outer_product(coefficients_second_1[19:17], samples_second_1[7:0]);
    inner_second_2[0] <= inner_product(coefficients_second_1[16:10], samples_second_1[15:8]);
    inner_second_2[1] <= inner_product(coefficients_second_1[9:3],   samples_second_1[23:16]);
    outer_second_2[1] <= outer_product(coefficients_second_1[2:0],   samples_second_1[31:24]);
  end

  // ====================================================================
  // Stage 3: rounded sum
  // ====================================================================
  // The kernel rows sum to at most 80/64 in magnitude, so the 15-bit sum
  // never wraps and the 9-bit result needs no saturation.
  logic signed [14:0] sum_first;
  logic signed [14:0] sum_second;

  assign sum_first  = 15'sd32 + 15'(inner_first_2[0]) + 15'(inner_first_2[1])
                    - 15'(outer_first_2[0]) - 15'(outer_first_2[1]);
  assign sum_second = 15'sd32 + 15'(inner_second_2[0]) + 15'(inner_second_2[1])
                    - 15'(outer_second_2[0]) - 15'(outer_second_2[1]);

  always_ff @(posedge clk) begin
    u_pair <= {9'(sum_second >>> 6), 9'(sum_first >>> 6)};
  end

  // ====================================================================
  // Valid
  // ====================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      u_valid <= 1'b0;
    end else begin
      valid_0 <= issue;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      u_valid <= valid_2;
    end
  end

  assign busy = valid_0 | valid_1 | valid_2 | u_valid;

  // ====================================================================
  // Checks
  // ====================================================================
  always_ff @(posedge clk) begin
    if (!reset && valid_0)
      assert (step_second_0 != 2'd3)
        else $error("interpolator: second output more than two samples ahead");
  end

endmodule
