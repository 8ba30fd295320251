// ----------------------------------------------------------------------
// det_retime.sv           Detector output register of one track
// ----------------------------------------------------------------------

module det_retime (
  input  logic        clk,
  input  logic        reset,
  input  logic [19:0] soft_in,
  input  logic [1:0]  decision_in,
  input  logic        valid_in,
  output logic [19:0] soft_out,
  output logic [1:0]  decision_out,
  output logic        valid_out
);

  // Data path
  always_ff @(posedge clk) begin
    soft_out     <= soft_in;
    decision_out <= decision_in;
  end

  // Valid
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
