// ----------------------------------------------------------------------
// trk_registers.sv        Partition register map and crossings
// ----------------------------------------------------------------------

module trk_registers #(
  parameter int FIR_TAPS = 10
) (
  // Ring side
  input  logic                     ring_clk,
  input  logic                     ring_reset,
  input  logic                     scan_en,
  input  logic [5:0]               address,
  output logic [15:0]              read_value,
  input  logic                     write_strobe,
  input  logic [15:0]              write_data,
  output logic                     accept,

  // Core side
  input  logic                     clk,
  input  logic                     core_reset,
  output logic                     config_ready,
  output logic                     cfg_loop,
  output logic                     cfg_fir_lms,
  output logic                     cfg_cross_lms,
  output logic                     cfg_canceller,
  output logic                     cfg_detector_feedback,
  output logic [7:0]               cfg_kp,
  output logic [7:0]               cfg_ki,
  output logic [2:0]               cfg_mu,
  output logic [2:0]               cfg_xmu,
  output logic                     clear_error,
  output logic                     fir_tap_load,
  output logic [3:0]               fir_tap_index,
  output logic [11:0]              fir_tap_value,
  output logic                     cross_tap_load,
  output logic [2:0]               cross_tap_index,
  output logic [7:0]               cross_tap_value,

  // Core status
  input  logic                     range_error,
  input  logic                     stream_active,
  input  logic [15:0]              status_frequency,
  input  logic [15:0]              status_phase,
  input  logic [10:0]              offset_in_force,
  input  logic [12*FIR_TAPS-1:0]   status_fir_taps,
  input  logic [63:0]              status_cross_taps
);

  import tdmr_pkg::*;

  // Configuration: CONTROL, LOOP_GAIN, LMS_STEP, 8 cross taps, FIR taps
  localparam int CROSS_BASE   = 3;
  localparam int FIR_BASE     = 11;
  localparam int CONFIG_COUNT = FIR_BASE + FIR_TAPS;
  localparam int CONFIG_WIDTH = $clog2(CONFIG_COUNT);

  // Status: STATUS, FREQUENCY, PHASE, OFFSET, 8 cross taps, FIR taps
  localparam int STATUS_CROSS_BASE = 4;
  localparam int STATUS_FIR_BASE   = 12;
  localparam int STATUS_COUNT      = STATUS_FIR_BASE + FIR_TAPS;
  localparam int STATUS_WIDTH      = $clog2(STATUS_COUNT);

  // Status words hold their fields only, and taps are sign-extended on read
  function automatic logic [STATUS_COUNT-1:0][15:0] status_masks();
    for (int k = 0; k < STATUS_COUNT; k++) begin
      if (k == 0)                   status_masks[k] = 16'h0003;
      else if (k < 3)               status_masks[k] = 16'hFFFF;
      else if (k == 3)              status_masks[k] = 16'h07FF;
      else if (k < STATUS_FIR_BASE) status_masks[k] = 16'h00FF;
      else                          status_masks[k] = 16'h0FFF;
    end
  endfunction

  localparam logic [STATUS_COUNT-1:0][15:0] STATUS_MASK = status_masks();

  function automatic logic [15:0] config_mask(int index);
    if (index == 0)        return 16'h801F;
    if (index == 1)        return 16'hFFFF;
    if (index == 2)        return 16'h0077;
    if (index < FIR_BASE)  return 16'h00FF;
    return 16'h0FFF;
  endfunction

  function automatic logic [15:0] config_reset(int index);
    if (index == 0)        return CONTROL_RESET;
    if (index == 1)        return LOOP_GAIN_RESET;
    if (index == 2)        return LMS_STEP_RESET & 16'h0077;
    if (index < FIR_BASE)  return 16'h0000;
    return {4'h0, FIR_TAP_RESET[index - FIR_BASE]};
  endfunction

  // ====================================================================
  // Address decode
  // ====================================================================
  logic                    config_hit;
  logic [CONFIG_WIDTH-1:0] config_index;
  logic                    status_hit;
  logic [STATUS_WIDTH-1:0] status_index;

  always_comb begin
    config_hit   = 1'b0;
    config_index = '0;
    status_hit   = 1'b0;
    status_index = '0;
    case (address[5:3])
      3'd0: begin
        config_hit   = address[2:0] <= 3'd2;
        config_index = CONFIG_WIDTH'(address[1:0]);
      end
      3'd1: begin
        config_hit   = 1'b1;
        config_index = CONFIG_WIDTH'(CROSS_BASE) + CONFIG_WIDTH'(address[2:0]);
      end
      3'd2, 3'd3: begin
        config_hit   = address[3:0] < 4'(FIR_TAPS);
        config_index = CONFIG_WIDTH'(FIR_BASE) + CONFIG_WIDTH'(address[3:0]);
      end
      3'd4: begin
        status_hit   = address[2] == 1'b0;
        status_index = STATUS_WIDTH'(address[1:0]);
      end
      3'd5: begin
        status_hit   = 1'b1;
        status_index = STATUS_WIDTH'(STATUS_CROSS_BASE) + STATUS_WIDTH'(address[2:0]);
      end
      default: begin
        status_hit   = address[3:0] < 4'(FIR_TAPS);
        status_index = STATUS_WIDTH'(STATUS_FIR_BASE) + STATUS_WIDTH'(address[3:0]);
      end
    endcase
  end

  // ====================================================================
  // Holding registers
  // ====================================================================
  logic [CONFIG_COUNT-1:0]       written;
  logic [CONFIG_COUNT-1:0][15:0] holding;

  for (genvar i = 0; i < CONFIG_COUNT; i++) begin : g_holding
    logic        holding_clk;
    logic [15:0] value;

    assign written[i] = write_strobe && config_hit && config_index == CONFIG_WIDTH'(i);

    clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (written[i]),
      .scan_en   (scan_en),
      .reset     (ring_reset),
      .gated_clk (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
      if (ring_reset) begin
        value <= config_reset(i);
      end else begin
        value <= write_data & config_mask(i);
      end
    end

    assign holding[i] = value;
  end

  // ====================================================================
  // Read data
  // ====================================================================
  logic [STATUS_COUNT-1:0][15:0] shadow;
  logic [15:0]                   shadow_value;

  always_comb begin
    shadow_value = shadow[status_index];
    if (status_index >= STATUS_WIDTH'(STATUS_FIR_BASE)) begin
      shadow_value = 16'($signed(shadow_value[11:0]));
    end else if (status_index >= STATUS_WIDTH'(STATUS_CROSS_BASE)) begin
      shadow_value = 16'($signed(shadow_value[7:0]));
    end
  end

  always_comb begin
    read_value = 16'h0000;
    if (config_hit) begin
      read_value = holding[config_index];
    end else if (status_hit) begin
      read_value = shadow_value;
    end
  end

  // ====================================================================
  // Configuration crossing
  // ====================================================================
  logic                    load;
  logic [CONFIG_WIDTH-1:0] load_index;
  logic [15:0]             load_value;

  config_crossing #(
    .COUNT      (CONFIG_COUNT),
    .IDLE_VALUE (CONTROL_RESET)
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
  logic       control_clk;
  logic       gain_clk;
  logic       step_clk;
  logic [4:0] control;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (load && load_index == CONFIG_WIDTH'(0)),
    .scan_en   (scan_en),
    .reset     (core_reset),
    .gated_clk (control_clk)
  );

  clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (load && load_index == CONFIG_WIDTH'(1)),
    .scan_en   (scan_en),
    .reset     (core_reset),
    .gated_clk (gain_clk)
  );

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (load && load_index == CONFIG_WIDTH'(2)),
    .scan_en   (scan_en),
    .reset     (core_reset),
    .gated_clk (step_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      control <= CONTROL_RESET[4:0];
    end else begin
      control <= load_value[4:0];
    end
  end

  always_ff @(posedge gain_clk) begin
    if (core_reset) begin
      {cfg_ki, cfg_kp} <= LOOP_GAIN_RESET;
    end else begin
      {cfg_ki, cfg_kp} <= load_value;
    end
  end

  always_ff @(posedge step_clk) begin
    if (core_reset) begin
      {cfg_xmu, cfg_mu} <= {LMS_STEP_RESET[6:4], LMS_STEP_RESET[2:0]};
    end else begin
      {cfg_xmu, cfg_mu} <= {load_value[6:4], load_value[2:0]};
    end
  end

  assign cfg_loop              = control[0];
  assign cfg_fir_lms           = control[1];
  assign cfg_cross_lms         = control[2];
  assign cfg_canceller         = control[3];
  assign cfg_detector_feedback = control[4];

  assign clear_error = load && load_index == CONFIG_WIDTH'(0) && load_value[15];

  // Tap loads go straight to the accumulators in the signal chain
  assign cross_tap_load  = load && load_index >= CONFIG_WIDTH'(CROSS_BASE) && load_index < CONFIG_WIDTH'(FIR_BASE);
  assign cross_tap_index = 3'(load_index - CONFIG_WIDTH'(CROSS_BASE));
  assign cross_tap_value = load_value[7:0];

  assign fir_tap_load  = load && load_index >= CONFIG_WIDTH'(FIR_BASE);
  assign fir_tap_index = 4'(load_index - CONFIG_WIDTH'(FIR_BASE));
  assign fir_tap_value = load_value[11:0];

  // ====================================================================
  // Status crossing
  // ====================================================================
  logic [STATUS_COUNT-1:0][15:0] status;

  assign status[0] = {14'd0, stream_active, range_error};
  assign status[1] = status_frequency;
  assign status[2] = status_phase;
  assign status[3] = {5'd0, offset_in_force};

  for (genvar k = 0; k < 8; k++) begin : g_status_cross
    assign status[STATUS_CROSS_BASE + k] = {8'd0, status_cross_taps[8*k +: 8]};
  end

  for (genvar k = 0; k < FIR_TAPS; k++) begin : g_status_fir
    assign status[STATUS_FIR_BASE + k] = {4'd0, status_fir_taps[12*k +: 12]};
  end

  status_crossing #(
    .COUNT     (STATUS_COUNT),
    .HELD_BITS (STATUS_MASK)
  ) u_status (
    .ring_clk   (ring_clk),
    .ring_reset (ring_reset),
    .scan_en    (scan_en),
    .shadow     (shadow),
    .clk        (clk),
    .status     (status)
  );

endmodule
