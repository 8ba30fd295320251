// ----------------------------------------------------------------------
// reset_synchronizer.sv   Asynchronous-assert reset synchronizer
// ----------------------------------------------------------------------

module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Only flops in the design with an asynchronous reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage  <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // In scan_mode the pin drives the reset directly, so that capture
  // cycles control every reset from the tester
  assign reset = scan_mode ? !rst_n : second_stage;

endmodule
