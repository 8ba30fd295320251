// ----------------------------------------------------------------------
// signal_chain.sv         Track signal chain, interpolator to LMS
// ----------------------------------------------------------------------

module signal_chain #(
  parameter int FIR_TAPS = 10
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Read side
  input  logic [47:0]            window,
  input  logic                   issue,
  output logic [1:0]             consume,

  // Configuration
  input  logic                   cfg_loop,
  input  logic                   cfg_fir_lms,
  input  logic                   cfg_cross_lms,
  input  logic                   cfg_canceller,
  input  logic                   cfg_detector_feedback,
  input  logic [7:0]             cfg_kp,
  input  logic [7:0]             cfg_ki,
  input  logic [2:0]             cfg_mu,
  input  logic [2:0]             cfg_xmu,
  input  logic                   fir_tap_load,
  input  logic [3:0]             fir_tap_index,
  input  logic [11:0]            fir_tap_value,
  input  logic                   cross_tap_load,
  input  logic [2:0]             cross_tap_index,
  input  logic [7:0]             cross_tap_value,

  // Neighbors
  input  logic [1:0]             west_decision_in,
  input  logic                   west_valid_in,
  input  logic [1:0]             east_decision_in,
  input  logic                   east_valid_in,
  output logic [1:0]             decision_out,
  output logic                   valid_out,

  // Detector outputs
  output logic [19:0]            det_soft,
  output logic [1:0]             det_decision,
  output logic                   det_valid,

  // Status
  output logic [15:0]            status_frequency,
  output logic [15:0]            status_phase,
  output logic [12*FIR_TAPS-1:0] status_fir_taps,
  output logic [63:0]            status_cross_taps,
  output logic                   pipeline_busy
);

  logic [12*FIR_TAPS-1:0] fir_taps;
  logic [63:0]            cross_taps;

  // ====================================================================
  // Interpolator, stages 0 to 3
  // ====================================================================
  logic [4:0]  phase_first;
  logic [4:0]  phase_second;
  logic [1:0]  step_second;
  logic [17:0] u_pair;
  logic        u_valid;
  logic        interpolator_busy;

  interpolator u_interpolator (
    .clk          (clk),
    .reset        (reset),
    .window       (window),
    .issue        (issue),
    .phase_first  (phase_first),
    .phase_second (phase_second),
    .step_second  (step_second),
    .u_pair       (u_pair),
    .u_valid      (u_valid),
    .busy         (interpolator_busy)
  );

  // ====================================================================
  // FIR equalizer, stages 4 to 6
  // ====================================================================
  logic [19:0]                 y_pair;
  logic                        y_valid;
  logic [9*(FIR_TAPS+1)-1:0]   lms_samples;
  logic                        equalizer_busy;

  fir_equalizer #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir_equalizer (
    .clk         (clk),
    .reset       (reset),
    .u_pair      (u_pair),
    .u_valid     (u_valid),
    .taps        (fir_taps),
    .y_pair      (y_pair),
    .y_valid     (y_valid),
    .lms_samples (lms_samples),
    .busy        (equalizer_busy)
  );

  // ====================================================================
  // Tentative detector, stages 7 and 8
  // ====================================================================
  logic [1:0] decision;
  logic       decision_valid;
  logic       detector_busy;

  tentative_detector u_tentative_detector (
    .clk                   (clk),
    .reset                 (reset),
    .y_pair                (y_pair),
    .y_valid               (y_valid),
    .west_taps             (cross_taps[15:0]),
    .east_taps             (cross_taps[47:32]),
    .cfg_detector_feedback (cfg_detector_feedback),
    .west_decision_in      (west_decision_in),
    .west_valid_in         (west_valid_in),
    .east_decision_in      (east_decision_in),
    .east_valid_in         (east_valid_in),
    .decision              (decision),
    .candidate_valid       (valid_out),
    .decision_valid        (decision_valid),
    .busy                  (detector_busy)
  );

  assign decision_out = decision;

  // Equalizer output to stage 8
  logic [19:0] y_7;
  logic [19:0] y_8;

  always_ff @(posedge clk) begin
    y_7 <= y_pair;
    y_8 <= y_7;
  end

  // ====================================================================
  // Timing loop, stages 9 to 11 and the phase register
  // ====================================================================
  timing_loop u_timing_loop (
    .clk              (clk),
    .reset            (reset),
    .issue            (issue),
    .consume          (consume),
    .phase_first      (phase_first),
    .phase_second     (phase_second),
    .step_second      (step_second),
    .y_pair           (y_8),
    .decision         (decision),
    .decision_valid   (decision_valid),
    .cfg_loop         (cfg_loop),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .status_frequency (status_frequency),
    .status_phase     (status_phase)
  );

  // ====================================================================
  // ITI canceller, stages 9 to 12
  // ====================================================================
  logic [8:0] west_window;
  logic [8:0] east_window;
  logic       canceller_busy;

  iti_canceller u_iti_canceller (
    .clk              (clk),
    .reset            (reset),
    .y_pair           (y_8),
    .decision         (decision),
    .decision_valid   (decision_valid),
    .cross_taps       (cross_taps),
    .cfg_canceller    (cfg_canceller),
    .west_decision_in (west_decision_in),
    .west_valid_in    (west_valid_in),
    .east_decision_in (east_decision_in),
    .east_valid_in    (east_valid_in),
    .det_soft         (det_soft),
    .det_decision     (det_decision),
    .det_valid        (det_valid),
    .west_window      (west_window),
    .east_window      (east_window),
    .busy             (canceller_busy)
  );

  // ====================================================================
  // LMS, stage 13
  // ====================================================================
  logic lms_busy;

  lms_update #(
    .FIR_TAPS (FIR_TAPS)
  ) u_lms_update (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .det_soft        (det_soft),
    .det_decision    (det_decision),
    .det_valid       (det_valid),
    .lms_samples     (lms_samples),
    .west_window     (west_window),
    .east_window     (east_window),
    .cfg_fir_lms     (cfg_fir_lms),
    .cfg_cross_lms   (cfg_cross_lms),
    .cfg_mu          (cfg_mu),
    .cfg_xmu         (cfg_xmu),
    .fir_tap_load    (fir_tap_load),
    .fir_tap_index   (fir_tap_index),
    .fir_tap_value   (fir_tap_value),
    .cross_tap_load  (cross_tap_load),
    .cross_tap_index (cross_tap_index),
    .cross_tap_value (cross_tap_value),
    .fir_taps        (fir_taps),
    .cross_taps      (cross_taps),
    .busy            (lms_busy)
  );

  // ====================================================================
  // Status
  // ====================================================================
  assign status_fir_taps   = fir_taps;
  assign status_cross_taps = cross_taps;
  assign pipeline_busy     = interpolator_busy | equalizer_busy | detector_busy
                           | canceller_busy | lms_busy;

endmodule
