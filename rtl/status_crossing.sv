// ----------------------------------------------------------------------
// status_crossing.sv      Status sweep from core to ring shadows
// ----------------------------------------------------------------------

module status_crossing #(
  parameter int                          COUNT       = 4,
  parameter int                          INDEX_WIDTH = $clog2(COUNT),
  parameter logic [COUNT-1:0][15:0]      HELD_BITS   = '1
) (
  // Ring side
  input  logic                   ring_clk,
  input  logic                   ring_reset,
  input  logic                   scan_en,
  output logic [COUNT-1:0][15:0] shadow,

  // Core side
  input  logic                   clk,
  input  logic [COUNT-1:0][15:0] status
);

  // ====================================================================
  // Ring side
  // ====================================================================
  logic                   request;
  logic [INDEX_WIDTH-1:0] index;
  logic                   outstanding;
  logic                   acknowledge;
  logic                   acknowledge_ring;
  logic                   done;
  logic [15:0]            capture;

  synchronizer u_acknowledge (
    .clk      (ring_clk),
    .reset    (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  // Each completed request copies its word and asks for the next one in
  // the same cycle
  assign done = request == acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request     <= 1'b0;
      index       <= '0;
      outstanding <= 1'b0;
    end else if (done) begin
      request     <= !request;
      outstanding <= 1'b1;
      if (outstanding) begin
        index <= (index == INDEX_WIDTH'(COUNT - 1)) ? '0 : index + 1'b1;
      end
    end
  end

  for (genvar k = 0; k < COUNT; k++) begin : g_shadow
    logic        shadow_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (done && outstanding && index == INDEX_WIDTH'(k)),
      .scan_en   (scan_en),
      .reset     (ring_reset),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (ring_reset) begin
        value <= 16'h0000;
      end else begin
        value <= capture & HELD_BITS[k];
      end
    end

    assign shadow[k] = value;
  end

  // ====================================================================
  // Core side
  // ====================================================================
  // The acknowledge follows the synchronized request in every cycle,
  // core reset included, so a request is never left waiting.
  logic request_core;
  logic capture_clk;

  synchronizer u_request (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (request),
    .data_out (request_core)
  );

  always_ff @(posedge clk) begin
    acknowledge <= request_core;
  end

  // The capture register has no reset and its gate is not opened by one,
  // so it never moves while the ring side copies it.
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (request_core != acknowledge),
    .scan_en   (scan_en),
    .reset     (1'b0),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= status[index];
  end

endmodule
