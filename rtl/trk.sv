// ----------------------------------------------------------------------
// trk.sv                  Track partition
// ----------------------------------------------------------------------

module trk #(
  parameter int FIR_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // South: AFE, detector and offset control
  input  logic [15:0] afe_sample,
  input  logic        afe_valid,
  output logic [19:0] det_soft,
  output logic [1:0]  det_decision,
  output logic        det_valid,
  input  logic [10:0] align_offset,
  input  logic        align_load,

  // Ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_data_in,
  input  logic        ring_frame_in,
  output logic        ring_data_out,
  output logic        ring_frame_out,

  // Scan chains, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out,

  // Neighbors
  input  logic [1:0]  west_decision_in,
  input  logic        west_valid_in,
  output logic [1:0]  west_decision_out,
  output logic        west_valid_out,
  input  logic [1:0]  east_decision_in,
  input  logic        east_valid_in,
  output logic [1:0]  east_decision_out,
  output logic        east_valid_out
);

  assign scan_out = 5'b00000;

  // ====================================================================
  // Resets
  // ====================================================================
  logic core_reset;
  logic ring_reset;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  reset_synchronizer u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset)
  );

  // ====================================================================
  // Registers
  // ====================================================================
  logic                   config_ready;
  logic                   cfg_loop;
  logic                   cfg_fir_lms;
  logic                   cfg_cross_lms;
  logic                   cfg_canceller;
  logic                   cfg_detector_feedback;
  logic [7:0]             cfg_kp;
  logic [7:0]             cfg_ki;
  logic [2:0]             cfg_mu;
  logic [2:0]             cfg_xmu;
  logic                   clear_error;
  logic                   fir_tap_load;
  logic [3:0]             fir_tap_index;
  logic [11:0]            fir_tap_value;
  logic                   cross_tap_load;
  logic [2:0]             cross_tap_index;
  logic [7:0]             cross_tap_value;

  logic                   range_error;
  logic                   stream_busy;
  logic                   pipeline_busy;
  logic [10:0]            offset_in_force;
  logic [15:0]            status_frequency;
  logic [15:0]            status_phase;
  logic [12*FIR_TAPS-1:0] status_fir_taps;
  logic [63:0]            status_cross_taps;

  logic                   accept;
  logic [5:0]             address;
  logic [15:0]            read_value;
  logic                   write_strobe;
  logic [15:0]            write_data;

  ring_node u_node (
    .ring_clk     (ring_clk),
    .ring_reset   (ring_reset),
    .data_in      (ring_data_in),
    .frame_in     (ring_frame_in),
    .data_out     (ring_data_out),
    .frame_out    (ring_frame_out),
    .accept       (accept),
    .address      (address),
    .read_value   (read_value),
    .write_strobe (write_strobe),
    .write_data   (write_data)
  );

  trk_registers #(
    .FIR_TAPS (FIR_TAPS)
  ) u_registers (
    .ring_clk              (ring_clk),
    .ring_reset            (ring_reset),
    .scan_en               (scan_en),
    .address               (address),
    .read_value            (read_value),
    .write_strobe          (write_strobe),
    .write_data            (write_data),
    .accept                (accept),
    .clk                   (clk),
    .core_reset            (core_reset),
    .config_ready          (config_ready),
    .cfg_loop              (cfg_loop),
    .cfg_fir_lms           (cfg_fir_lms),
    .cfg_cross_lms         (cfg_cross_lms),
    .cfg_canceller         (cfg_canceller),
    .cfg_detector_feedback (cfg_detector_feedback),
    .cfg_kp                (cfg_kp),
    .cfg_ki                (cfg_ki),
    .cfg_mu                (cfg_mu),
    .cfg_xmu               (cfg_xmu),
    .clear_error           (clear_error),
    .fir_tap_load          (fir_tap_load),
    .fir_tap_index         (fir_tap_index),
    .fir_tap_value         (fir_tap_value),
    .cross_tap_load        (cross_tap_load),
    .cross_tap_index       (cross_tap_index),
    .cross_tap_value       (cross_tap_value),
    .range_error           (range_error),
    .stream_active         (stream_busy || pipeline_busy),
    .status_frequency      (status_frequency),
    .status_phase          (status_phase),
    .offset_in_force       (offset_in_force),
    .status_fir_taps       (status_fir_taps),
    .status_cross_taps     (status_cross_taps)
  );

  // ====================================================================
  // Alignment buffer
  // ====================================================================
  logic        issue;
  logic [1:0]  consume;
  logic [47:0] window;

  alignment_buffer u_buffer (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .config_ready    (config_ready),
    .clear_error     (clear_error),
    .afe_sample      (afe_sample),
    .afe_valid       (afe_valid),
    .align_offset    (align_offset),
    .align_load      (align_load),
    .consume         (consume),
    .issue           (issue),
    .window          (window),
    .range_error     (range_error),
    .stream_busy     (stream_busy),
    .offset_in_force (offset_in_force)
  );

  // ====================================================================
  // Signal chain
  // ====================================================================
  logic [1:0] decision;
  logic       valid;

  signal_chain #(
    .FIR_TAPS (FIR_TAPS)
  ) u_chain (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .window                (window),
    .issue                 (issue),
    .consume               (consume),
    .cfg_loop              (cfg_loop),
    .cfg_fir_lms           (cfg_fir_lms),
    .cfg_cross_lms         (cfg_cross_lms),
    .cfg_canceller         (cfg_canceller),
    .cfg_detector_feedback (cfg_detector_feedback),
    .cfg_kp                (cfg_kp),
    .cfg_ki                (cfg_ki),
    .cfg_mu                (cfg_mu),
    .cfg_xmu               (cfg_xmu),
    .fir_tap_load          (fir_tap_load),
    .fir_tap_index         (fir_tap_index),
    .fir_tap_value         (fir_tap_value),
    .cross_tap_load        (cross_tap_load),
    .cross_tap_index       (cross_tap_index),
    .cross_tap_value       (cross_tap_value),
    .west_decision_in      (west_decision_in),
    .west_valid_in         (west_valid_in),
    .east_decision_in      (east_decision_in),
    .east_valid_in         (east_valid_in),
    .decision_out          (decision),
    .valid_out             (valid),
    .det_soft              (det_soft),
    .det_decision          (det_decision),
    .det_valid             (det_valid),
    .status_frequency      (status_frequency),
    .status_phase          (status_phase),
    .status_fir_taps       (status_fir_taps),
    .status_cross_taps     (status_cross_taps),
    .pipeline_busy         (pipeline_busy)
  );

  assign west_decision_out = decision;
  assign east_decision_out = decision;
  assign west_valid_out    = valid;
  assign east_valid_out    = valid;

endmodule
