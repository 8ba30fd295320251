// ----------------------------------------------------------------------
// afe_retime.sv           AFE input register of one track
// ----------------------------------------------------------------------

module afe_retime (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] sample_in,
  input  logic        valid_in,
  output logic [15:0] sample_out,
  output logic        valid_out
);

  // Samples carry no meaning without valid, so only valid is reset
  always_ff @(posedge clk) begin
    sample_out <= sample_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
