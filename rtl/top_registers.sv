// ----------------------------------------------------------------------
// top_registers.sv        Top register map and crossings
// ----------------------------------------------------------------------

module top_registers (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,
  input  logic [5:0]  address,
  output logic [15:0] read_value,
  input  logic        write_strobe,
  input  logic [15:0] write_data,
  output logic        accept,

  // Core side
  input  logic        clk,
  input  logic        core_reset,
  output logic        config_ready,
  output logic        top_offset_control,
  output logic        top_correlator,
  output logic [15:0] sync_pattern,
  output logic [4:0]  sync_threshold,
  output logic [10:0] offset_min,

  // Core status
  input  logic [15:0] top_status,
  input  logic [87:0] lane_offset
);

  import tdmr_pkg::*;

  // Configuration: TOP_CONTROL, SYNC_PATTERN, SYNC_THRESHOLD, OFFSET_MIN
  localparam int CONFIG_COUNT = 4;

  // Status: TOP_STATUS, LANE_OFFSET 0 to 7
  localparam int STATUS_COUNT = 9;
  localparam int STATUS_WIDTH = $clog2(STATUS_COUNT);

  localparam logic [CONFIG_COUNT-1:0][15:0] CONFIG_MASK = {
    16'h07FF, 16'h001F, 16'hFFFF, 16'h0003
  };

  localparam logic [CONFIG_COUNT-1:0][15:0] CONFIG_RESET = {
    OFFSET_MIN_RESET, SYNC_THRESHOLD_RESET, SYNC_PATTERN_RESET, TOP_CONTROL_RESET
  };

  // ====================================================================
  // Address decode
  // ====================================================================
  logic                    config_hit;
  logic [1:0]              config_index;
  logic                    status_hit;
  logic [STATUS_WIDTH-1:0] status_index;

  assign config_hit   = address[5:2] == 4'b0000;
  assign config_index = address[1:0];

  always_comb begin
    status_hit   = 1'b0;
    status_index = '0;
    if (address == 6'h20) begin
      status_hit = 1'b1;
    end else if (address[5:3] == 3'b101) begin
      status_hit   = 1'b1;
      status_index = STATUS_WIDTH'(address[2:0]) + STATUS_WIDTH'(1);
    end
  end

  // ====================================================================
  // Holding registers
  // ====================================================================
  logic [CONFIG_COUNT-1:0]       written;
  logic [CONFIG_COUNT-1:0][15:0] holding;

  for (genvar i = 0; i < CONFIG_COUNT; i++) begin : g_holding
    logic        holding_clk;
    logic [15:0] value;

    assign written[i] = write_strobe && config_hit && config_index == 2'(i);

    clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (written[i]),
      .scan_en   (scan_en),
      .reset     (ring_reset),
      .gated_clk (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
      if (ring_reset) begin
        value <= CONFIG_RESET[i] & CONFIG_MASK[i];
      end else begin
        value <= write_data & CONFIG_MASK[i];
      end
    end

    assign holding[i] = value;
  end

  // ====================================================================
  // Read data
  // ====================================================================
  logic [STATUS_COUNT-1:0][15:0] shadow;

  always_comb begin
    read_value = 16'h0000;
    if (config_hit) begin
      read_value = holding[config_index];
    end else if (status_hit) begin
      read_value = shadow[status_index];
    end
  end

  // ====================================================================
  // Configuration crossing
  // ====================================================================
  logic        load;
  logic [1:0]  load_index;
  logic [15:0] load_value;

  config_crossing #(
    .COUNT      (CONFIG_COUNT),
    .IDLE_VALUE (TOP_CONTROL_RESET)
  ) u_config (
    .ring_clk   (ring_clk),
    .ring_reset (ring_reset),
    .written    (written),
    .holding    (holding),
    .ready_ring (accept),
    .clk        (clk),
    .core_reset (core_reset),
    .load       (load),
    .load_index (load_index),
    .load_value (load_value),
    .ready      (config_ready)
  );

  // ====================================================================
  // Core copies
  // ====================================================================
  logic [CONFIG_COUNT-1:0][15:0] copy;

  for (genvar i = 0; i < CONFIG_COUNT; i++) begin : g_copy
    logic        copy_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load && load_index == 2'(i)),
      .scan_en   (scan_en),
      .reset     (core_reset),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (core_reset) begin
        value <= CONFIG_RESET[i] & CONFIG_MASK[i];
      end else begin
        value <= load_value & CONFIG_MASK[i];
      end
    end

    assign copy[i] = value;
  end

  assign top_offset_control = copy[0][0];
  assign top_correlator     = copy[0][1];
  assign sync_pattern       = copy[1];
  assign sync_threshold     = copy[2][4:0];
  assign offset_min         = copy[3][10:0];

  // ====================================================================
  // Status crossing
  // ====================================================================
  logic [STATUS_COUNT-1:0][15:0] status;

  assign status[0] = top_status;

  for (genvar k = 0; k < 8; k++) begin : g_status_lane
    assign status[1 + k] = {5'd0, lane_offset[11*k +: 11]};
  end

  status_crossing #(
    .COUNT     (STATUS_COUNT),
    .HELD_BITS ({{8{16'h07FF}}, 16'hFFFF})
  ) u_status (
    .ring_clk   (ring_clk),
    .ring_reset (ring_reset),
    .scan_en    (scan_en),
    .shadow     (shadow),
    .clk        (clk),
    .status     (status)
  );

endmodule
