// ----------------------------------------------------------------------
// tdmr_pkg.sv             Shared constants and register reset values
// ----------------------------------------------------------------------

package tdmr_pkg;

  // ====================================================================
  // Equalization target
  // ====================================================================
  localparam int TARGET_G0 = 64;
  localparam int TARGET_G1 = 32;

  // ====================================================================
  // Buffer and offsets
  // ====================================================================
  localparam int OFFSET_MIN_LEGAL = 24;
  localparam int OFFSET_MAX_LEGAL = 2000;
  localparam int OFFSET_RESET     = 1024;
  localparam int STREAM_GAP       = 20;

  // ====================================================================
  // Partition configuration reset values
  // ====================================================================
  localparam logic [15:0] CONTROL_RESET   = 16'h001F;
  localparam logic [15:0] LOOP_GAIN_RESET = 16'h0803;
  localparam logic [15:0] LMS_STEP_RESET  = 16'h0032;

  localparam logic [11:0] FIR_TAP_RESET [12] = '{
    -12'sd17,  12'sd74,  -12'sd248, 12'sd545, -12'sd4,   -12'sd41,
     12'sd17, -12'sd6,    12'sd2,  -12'sd1,    12'sd0,    12'sd0
  };

  // ====================================================================
  // Top configuration reset values
  // ====================================================================
  localparam logic [15:0] TOP_CONTROL_RESET    = 16'h0003;
  localparam logic [15:0] SYNC_PATTERN_RESET   = 16'h8F25;
  localparam logic [15:0] SYNC_THRESHOLD_RESET = 16'h000F;
  localparam logic [15:0] OFFSET_MIN_RESET     = 16'h0018;

endpackage
