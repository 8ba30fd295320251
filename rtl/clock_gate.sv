// ----------------------------------------------------------------------
// clock_gate.sv           Integrated clock gate with test enable
// ----------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic reset,
  output logic gated_clk
);

  // Reset opens the gate, so gated registers see their synchronous reset
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
