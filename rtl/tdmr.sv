// ----------------------------------------------------------------------
// tdmr.sv                 Maewo-TDMR top level
// ----------------------------------------------------------------------

module tdmr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] afe_t0_sample,
  input  logic        afe_t0_valid,
  output logic [19:0] det_t0_soft,
  output logic [1:0]  det_t0_decision,
  output logic        det_t0_valid,

  input  logic [15:0] afe_t1_sample,
  input  logic        afe_t1_valid,
  output logic [19:0] det_t1_soft,
  output logic [1:0]  det_t1_decision,
  output logic        det_t1_valid,

  input  logic [15:0] afe_t2_sample,
  input  logic        afe_t2_valid,
  output logic [19:0] det_t2_soft,
  output logic [1:0]  det_t2_decision,
  output logic        det_t2_valid,

  input  logic [15:0] afe_t3_sample,
  input  logic        afe_t3_valid,
  output logic [19:0] det_t3_soft,
  output logic [1:0]  det_t3_decision,
  output logic        det_t3_valid,

  input  logic [15:0] afe_t4_sample,
  input  logic        afe_t4_valid,
  output logic [19:0] det_t4_soft,
  output logic [1:0]  det_t4_decision,
  output logic        det_t4_valid,

  input  logic [15:0] afe_t5_sample,
  input  logic        afe_t5_valid,
  output logic [19:0] det_t5_soft,
  output logic [1:0]  det_t5_decision,
  output logic        det_t5_valid,

  input  logic [15:0] afe_t6_sample,
  input  logic        afe_t6_valid,
  output logic [19:0] det_t6_soft,
  output logic [1:0]  det_t6_decision,
  output logic        det_t6_valid,

  input  logic [15:0] afe_t7_sample,
  input  logic        afe_t7_valid,
  output logic [19:0] det_t7_soft,
  output logic [1:0]  det_t7_decision,
  output logic        det_t7_valid,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_data_in,
  input  logic        ring_frame_in,
  output logic        ring_data_out,
  output logic        ring_frame_out,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // ====================================================================
  // Resets
  // ====================================================================
  // The partitions take the raw pins and synchronize them locally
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
  // South pins
  // ====================================================================
  logic [7:0][15:0] afe_sample;
  logic [7:0]       afe_valid;
  logic [7:0][19:0] det_soft;
  logic [7:0][1:0]  det_decision;
  logic [7:0]       det_valid;

  assign afe_sample[0]     = afe_t0_sample;
  assign afe_valid[0]      = afe_t0_valid;
  assign det_t0_soft     = det_soft[0];
  assign det_t0_decision = det_decision[0];
  assign det_t0_valid    = det_valid[0];

  assign afe_sample[1]     = afe_t1_sample;
  assign afe_valid[1]      = afe_t1_valid;
  assign det_t1_soft     = det_soft[1];
  assign det_t1_decision = det_decision[1];
  assign det_t1_valid    = det_valid[1];

  assign afe_sample[2]     = afe_t2_sample;
  assign afe_valid[2]      = afe_t2_valid;
  assign det_t2_soft     = det_soft[2];
  assign det_t2_decision = det_decision[2];
  assign det_t2_valid    = det_valid[2];

  assign afe_sample[3]     = afe_t3_sample;
  assign afe_valid[3]      = afe_t3_valid;
  assign det_t3_soft     = det_soft[3];
  assign det_t3_decision = det_decision[3];
  assign det_t3_valid    = det_valid[3];

  assign afe_sample[4]     = afe_t4_sample;
  assign afe_valid[4]      = afe_t4_valid;
  assign det_t4_soft     = det_soft[4];
  assign det_t4_decision = det_decision[4];
  assign det_t4_valid    = det_valid[4];

  assign afe_sample[5]     = afe_t5_sample;
  assign afe_valid[5]      = afe_t5_valid;
  assign det_t5_soft     = det_soft[5];
  assign det_t5_decision = det_decision[5];
  assign det_t5_valid    = det_valid[5];

  assign afe_sample[6]     = afe_t6_sample;
  assign afe_valid[6]      = afe_t6_valid;
  assign det_t6_soft     = det_soft[6];
  assign det_t6_decision = det_decision[6];
  assign det_t6_valid    = det_valid[6];

  assign afe_sample[7]     = afe_t7_sample;
  assign afe_valid[7]      = afe_t7_valid;
  assign det_t7_soft     = det_soft[7];
  assign det_t7_decision = det_decision[7];
  assign det_t7_valid    = det_valid[7];

  // ====================================================================
  // Ring master and top registers
  // ====================================================================
  logic [8:0]       ring_data;
  logic [8:0]       ring_frame;
  logic             top_offset_control;
  logic             top_correlator;
  logic [15:0]      sync_pattern;
  logic [4:0]       sync_threshold;
  logic [10:0]      offset_min;
  logic             config_ready;
  logic [15:0]      top_status;
  logic [7:0][10:0] align_offset;
  logic             align_load;

  ring_master u_ring_master (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .ring_data_in       (ring_data_in),
    .ring_frame_in      (ring_frame_in),
    .ring_data_out      (ring_data_out),
    .ring_frame_out     (ring_frame_out),
    .chain_data_out     (ring_data[0]),
    .chain_frame_out    (ring_frame[0]),
    .chain_data_in      (ring_data[8]),
    .chain_frame_in     (ring_frame[8]),
    .top_offset_control (top_offset_control),
    .top_correlator     (top_correlator),
    .sync_pattern       (sync_pattern),
    .sync_threshold     (sync_threshold),
    .offset_min         (offset_min),
    .config_ready       (config_ready),
    .top_status         (top_status),
    .lane_offset        (align_offset)
  );

  logic correlator_on;
  logic offset_control_on;

  assign correlator_on     = top_correlator & config_ready;
  assign offset_control_on = top_offset_control & config_ready;

  // ====================================================================
  // Retiming and correlators
  // ====================================================================
  logic [7:0][15:0] trk_afe_sample;
  logic [7:0]       trk_afe_valid;
  logic [7:0][19:0] trk_det_soft;
  logic [7:0][1:0]  trk_det_decision;
  logic [7:0]       trk_det_valid;
  logic [7:0]       mark;
  logic [7:0]       mark_bit;
  logic [7:0]       stream_end;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    afe_retime u_afe_retime (
      .clk        (clk),
      .reset      (core_reset),
      .sample_in  (afe_sample[lane]),
      .valid_in   (afe_valid[lane]),
      .sample_out (trk_afe_sample[lane]),
      .valid_out  (trk_afe_valid[lane])
    );

    det_retime u_det_retime (
      .clk          (clk),
      .reset        (core_reset),
      .soft_in      (trk_det_soft[lane]),
      .decision_in  (trk_det_decision[lane]),
      .valid_in     (trk_det_valid[lane]),
      .soft_out     (det_soft[lane]),
      .decision_out (det_decision[lane]),
      .valid_out    (det_valid[lane])
    );

    sync_correlator u_sync_correlator (
      .clk            (clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .enable         (correlator_on),
      .sync_pattern   (sync_pattern),
      .sync_threshold (sync_threshold),
      .decision       (trk_det_decision[lane]),
      .valid          (trk_det_valid[lane]),
      .mark           (mark[lane]),
      .mark_bit       (mark_bit[lane]),
      .stream_end     (stream_end[lane])
    );
  end

  // ====================================================================
  // Offset control
  // ====================================================================
  offset_control u_offset_control (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .enable       (offset_control_on),
    .offset_min   (offset_min),
    .input_valid  (trk_afe_valid),
    .mark         (mark),
    .mark_bit     (mark_bit),
    .stream_end   (stream_end),
    .align_offset (align_offset),
    .align_load   (align_load),
    .status       (top_status)
  );

  // ====================================================================
  // Partitions
  // ====================================================================
  // The outward neighbor outputs of tracks 0 and 7 and the end of the
  // partition scan chains have no load in RTL. The flow links the chains
  // through the top's own flops to scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][1:0] east_decision;
  logic [7:0]      east_valid;
  logic [7:0][1:0] west_decision;
  logic [7:0]      west_valid;
  logic [8:0][4:0] scan_chain;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain[0] = scan_in;
  assign scan_out      = '0;

  // Track 0 has no west neighbor
  trk u_trk0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .afe_sample        (trk_afe_sample[0]),
    .afe_valid         (trk_afe_valid[0]),
    .det_soft          (trk_det_soft[0]),
    .det_decision      (trk_det_decision[0]),
    .det_valid         (trk_det_valid[0]),
    .align_offset      (align_offset[0]),
    .align_load        (align_load),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_data_in      (ring_data[0]),
    .ring_frame_in     (ring_frame[0]),
    .ring_data_out     (ring_data[1]),
    .ring_frame_out    (ring_frame[1]),
    .scan_in           (scan_chain[0]),
    .scan_out          (scan_chain[1]),
    .west_decision_in  (2'b00),
    .west_valid_in     (1'b0),
    .west_decision_out (west_decision[0]),
    .west_valid_out    (west_valid[0]),
    .east_decision_in  (west_decision[1]),
    .east_valid_in     (west_valid[1]),
    .east_decision_out (east_decision[0]),
    .east_valid_out    (east_valid[0])
  );

  trk u_trk1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .afe_sample        (trk_afe_sample[1]),
    .afe_valid         (trk_afe_valid[1]),
    .det_soft          (trk_det_soft[1]),
    .det_decision      (trk_det_decision[1]),
    .det_valid         (trk_det_valid[1]),
    .align_offset      (align_offset[1]),
    .align_load        (align_load),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_data_in      (ring_data[1]),
    .ring_frame_in     (ring_frame[1]),
    .ring_data_out     (ring_data[2]),
    .ring_frame_out    (ring_frame[2]),
    .scan_in           (scan_chain[1]),
    .scan_out          (scan_chain[2]),
    .west_decision_in  (east_decision[0]),
    .west_valid_in     (east_valid[0]),
    .west_decision_out (west_decision[1]),
    .west_valid_out    (west_valid[1]),
    .east_decision_in  (west_decision[2]),
    .east_valid_in     (west_valid[2]),
    .east_decision_out (east_decision[1]),
    .east_valid_out    (east_valid[1])
  );

  trk u_trk2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .afe_sample        (trk_afe_sample[2]),
    .afe_valid         (trk_afe_valid[2]),
    .det_soft          (trk_det_soft[2]),
    .det_decision      (trk_det_decision[2]),
    .det_valid         (trk_det_valid[2]),
    .align_offset      (align_offset[2]),
    .align_load        (align_load),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_data_in      (ring_data[2]),
    .ring_frame_in     (ring_frame[2]),
    .ring_data_out     (ring_data[3]),
    .ring_frame_out    (ring_frame[3]),
    .scan_in           (scan_chain[2]),
    .scan_out          (scan_chain[3]),
    .west_decision_in  (east_decision[1]),
    .west_valid_in     (east_valid[1]),
    .west_decision_out (west_decision[2]),
    .west_valid_out    (west_valid[2]),
    .east_decision_in  (west_decision[3]),
    .east_valid_in     (west_valid[3]),
    .east_decision_out (east_decision[2]),
    .east_valid_out    (east_valid[2])
  );

  trk u_trk3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .afe_sample        (trk_afe_sample[3]),
    .afe_valid         (trk_afe_valid[3]),
    .det_soft          (trk_det_soft[3]),
    .det_decision      (trk_det_decision[3]),
    .det_valid         (trk_det_valid[3]),
    .align_offset      (align_offset[3]),
    .align_load        (align_load),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_data_in      (ring_data[3]),
    .ring_frame_in     (ring_frame[3]),
    .ring_data_out     (ring_data[4]),
    .ring_frame_out    (ring_frame[4]),
    .scan_in           (scan_chain[3]),
    .scan_out          (scan_chain[4]),
    .west_decision_in  (east_decision[2]),
    .west_valid_in     (east_valid[2]),
    .west_decision_out (west_decision[3]),
    .west_valid_out    (west_valid[3]),
    .east_decision_in  (west_decision[4]),
    .east_valid_in     (west_valid[4]),
    .east_decision_out (east_decision[3]),
    .east_valid_out    (east_valid[3])
  );

  trk u_trk4 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .afe_sample        (trk_afe_sample[4]),
    .afe_valid         (trk_afe_valid[4]),
    .det_soft          (trk_det_soft[4]),
    .det_decision      (trk_det_decision[4]),
    .det_valid         (trk_det_valid[4]),
    .align_offset      (align_offset[4]),
    .align_load        (align_load),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_data_in      (ring_data[4]),
    .ring_frame_in     (ring_frame[4]),
    .ring_data_out     (ring_data[5]),
    .ring_frame_out    (ring_frame[5]),
    .scan_in           (scan_chain[4]),
    .scan_out          (scan_chain[5]),
    .west_decision_in  (east_decision[3]),
    .west_valid_in     (east_valid[3]),
    .west_decision_out (west_decision[4]),
    .west_valid_out    (west_valid[4]),
    .east_decision_in  (west_decision[5]),
    .east_valid_in     (west_valid[5]),
    .east_decision_out (east_decision[4]),
    .east_valid_out    (east_valid[4])
  );

  trk u_trk5 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .afe_sample        (trk_afe_sample[5]),
    .afe_valid         (trk_afe_valid[5]),
    .det_soft          (trk_det_soft[5]),
    .det_decision      (trk_det_decision[5]),
    .det_valid         (trk_det_valid[5]),
    .align_offset      (align_offset[5]),
    .align_load        (align_load),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_data_in      (ring_data[5]),
    .ring_frame_in     (ring_frame[5]),
    .ring_data_out     (ring_data[6]),
    .ring_frame_out    (ring_frame[6]),
    .scan_in           (scan_chain[5]),
    .scan_out          (scan_chain[6]),
    .west_decision_in  (east_decision[4]),
    .west_valid_in     (east_valid[4]),
    .west_decision_out (west_decision[5]),
    .west_valid_out    (west_valid[5]),
    .east_decision_in  (west_decision[6]),
    .east_valid_in     (west_valid[6]),
    .east_decision_out (east_decision[5]),
    .east_valid_out    (east_valid[5])
  );

  trk u_trk6 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .afe_sample        (trk_afe_sample[6]),
    .afe_valid         (trk_afe_valid[6]),
    .det_soft          (trk_det_soft[6]),
    .det_decision      (trk_det_decision[6]),
    .det_valid         (trk_det_valid[6]),
    .align_offset      (align_offset[6]),
    .align_load        (align_load),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_data_in      (ring_data[6]),
    .ring_frame_in     (ring_frame[6]),
    .ring_data_out     (ring_data[7]),
    .ring_frame_out    (ring_frame[7]),
    .scan_in           (scan_chain[6]),
    .scan_out          (scan_chain[7]),
    .west_decision_in  (east_decision[5]),
    .west_valid_in     (east_valid[5]),
    .west_decision_out (west_decision[6]),
    .west_valid_out    (west_valid[6]),
    .east_decision_in  (west_decision[7]),
    .east_valid_in     (west_valid[7]),
    .east_decision_out (east_decision[6]),
    .east_valid_out    (east_valid[6])
  );

  // Track 7 has no east neighbor
  trk u_trk7 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .afe_sample        (trk_afe_sample[7]),
    .afe_valid         (trk_afe_valid[7]),
    .det_soft          (trk_det_soft[7]),
    .det_decision      (trk_det_decision[7]),
    .det_valid         (trk_det_valid[7]),
    .align_offset      (align_offset[7]),
    .align_load        (align_load),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_data_in      (ring_data[7]),
    .ring_frame_in     (ring_frame[7]),
    .ring_data_out     (ring_data[8]),
    .ring_frame_out    (ring_frame[8]),
    .scan_in           (scan_chain[7]),
    .scan_out          (scan_chain[8]),
    .west_decision_in  (east_decision[6]),
    .west_valid_in     (east_valid[6]),
    .west_decision_out (west_decision[7]),
    .west_valid_out    (west_valid[7]),
    .east_decision_in  (2'b00),
    .east_valid_in     (1'b0),
    .east_decision_out (east_decision[7]),
    .east_valid_out    (east_valid[7])
  );

endmodule
