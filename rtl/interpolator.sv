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
  logic [31:0] rom_first;
  logic [31:0] rom_second;

  interp_coeff_rom u_rom_first (
    .phase        (phase_first_0),
    .coefficients (rom_first)
  );

  interp_coeff_rom u_rom_second (
    .phase        (phase_second_0),
    .coefficients (rom_second)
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

  logic [31:0] coefficients_first_1;
  logic [31:0] coefficients_second_1;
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
  // Coefficients lie within [-64, 64] and samples within [-128, 127], so
  // 14-bit products are exact.
  logic signed [13:0] product_first  [4];
  logic signed [13:0] product_second [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product_first[k]  = 14'(signed'(coefficients_first_1[8*k +: 8]))
                        * 14'(signed'(samples_first_1[8*k +: 8]));
      product_second[k] = 14'(signed'(coefficients_second_1[8*k +: 8]))
                        * 14'(signed'(samples_second_1[8*k +: 8]));
    end
  end

  logic signed [13:0] product_first_2  [4];
  logic signed [13:0] product_second_2 [4];
  logic               valid_2;

  always_ff @(posedge clk) begin
    product_first_2  <= product_first;
    product_second_2 <= product_second;
  end

  // ====================================================================
  // Stage 3: rounded sum
  // ====================================================================
  // The kernel rows sum to at most 80/64 in magnitude, so the 15-bit sum
  // never wraps and the 9-bit result needs no saturation.
  logic signed [14:0] sum_first;
  logic signed [14:0] sum_second;

  always_comb begin
    sum_first  = 15'sd32;
    sum_second = 15'sd32;
    for (int k = 0; k < 4; k++) begin
      sum_first  = sum_first  + 15'(product_first_2[k]);
      sum_second = sum_second + 15'(product_second_2[k]);
    end
  end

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
