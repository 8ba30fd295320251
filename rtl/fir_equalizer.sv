// ----------------------------------------------------------------------
// fir_equalizer.sv        Own-track FIR equalizer
// ----------------------------------------------------------------------

module fir_equalizer #(
  parameter int FIR_TAPS = 10
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [17:0]                   u_pair,
  input  logic                          u_valid,
  input  logic [12*FIR_TAPS-1:0]        taps,
  output logic [19:0]                   y_pair,
  output logic                          y_valid,
  output logic [9*(FIR_TAPS+1)-1:0]     lms_samples,
  output logic                          busy
);

  // ====================================================================
  // Sample history
  // ====================================================================
  // The line runs on to stage 12, where the LMS takes the window of the
  // pair nine places behind the one in stage 3.
  localparam int LMS_LAG = 9;
  localparam int DEPTH   = LMS_LAG + FIR_TAPS / 2;

  logic [17:0] history [1:DEPTH];

  always_ff @(posedge clk) begin
    history[1] <= u_valid ? u_pair : 18'd0;
    for (int j = 2; j <= DEPTH; j++)
      history[j] <= history[j-1];
  end

  // Newest first: sample 2j is the later half of pair j, 2j+1 the earlier.
  logic [8:0] samples [2*DEPTH+2];

  always_comb begin
    samples[0] = u_pair[17:9];
    samples[1] = u_pair[8:0];
    for (int j = 1; j <= DEPTH; j++) begin
      samples[2*j]   = history[j][17:9];
      samples[2*j+1] = history[j][8:0];
    end
  end

  always_comb begin
    for (int i = 0; i <= FIR_TAPS; i++)
      lms_samples[9*i +: 9] = samples[2*LMS_LAG + i];
  end

  // ====================================================================
  // Stage 4: products
  // ====================================================================
  logic signed [20:0] product_first  [FIR_TAPS];
  logic signed [20:0] product_second [FIR_TAPS];

  always_comb begin
    for (int k = 0; k < FIR_TAPS; k++) begin
      product_first[k]  = 21'(signed'(taps[12*k +: 12])) * 21'(signed'(samples[k+1]));
      product_second[k] = 21'(signed'(taps[12*k +: 12])) * 21'(signed'(samples[k]));
    end
  end

  logic signed [20:0] product_first_4  [FIR_TAPS];
  logic signed [20:0] product_second_4 [FIR_TAPS];
  logic               valid_4;

  always_ff @(posedge clk) begin
    for (int k = 0; k < FIR_TAPS; k++) begin
      product_first_4[k]  <= product_first[k];
      product_second_4[k] <= product_second[k];
    end
  end

  // ====================================================================
  // Stage 5: partial sums
  // ====================================================================
  localparam int HALF = FIR_TAPS / 2;

  logic signed [23:0] early_first;
  logic signed [23:0] late_first;
  logic signed [23:0] early_second;
  logic signed [23:0] late_second;

  always_comb begin
    early_first  = 24'sd0;
    late_first   = 24'sd0;
    early_second = 24'sd0;
    late_second  = 24'sd0;
    for (int k = 0; k < HALF; k++) begin
      early_first  = early_first  + 24'(product_first_4[k]);
      early_second = early_second + 24'(product_second_4[k]);
    end
    for (int k = HALF; k < FIR_TAPS; k++) begin
      late_first  = late_first  + 24'(product_first_4[k]);
      late_second = late_second + 24'(product_second_4[k]);
    end
  end

  logic signed [23:0] early_first_5;
  logic signed [23:0] late_first_5;
  logic signed [23:0] early_second_5;
  logic signed [23:0] late_second_5;
  logic               valid_5;

  always_ff @(posedge clk) begin
    early_first_5  <= early_first;
    late_first_5   <= late_first;
    early_second_5 <= early_second;
    late_second_5  <= late_second;
  end

  // ====================================================================
  // Stage 6: round and saturate
  // ====================================================================
  logic signed [15:0] scaled_first;
  logic signed [15:0] scaled_second;
  logic signed [9:0]  y_first;
  logic signed [9:0]  y_second;

  always_comb begin
    scaled_first  = 16'((early_first_5  + late_first_5  + 24'sd128) >>> 8);
    scaled_second = 16'((early_second_5 + late_second_5 + 24'sd128) >>> 8);

    if (scaled_first[15:9] == {7{scaled_first[15]}})
      y_first = 10'(scaled_first);
    else
      y_first = scaled_first[15] ? -10'sd512 : 10'sd511;

    if (scaled_second[15:9] == {7{scaled_second[15]}})
      y_second = 10'(scaled_second);
    else
      y_second = scaled_second[15] ? -10'sd512 : 10'sd511;
  end

  always_ff @(posedge clk) begin
    y_pair <= {y_second, y_first};
  end

  // ====================================================================
  // Valid
  // ====================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      valid_4 <= u_valid;
      valid_5 <= valid_4;
      y_valid <= valid_5;
    end
  end

  assign busy = valid_4 | valid_5 | y_valid;

endmodule
