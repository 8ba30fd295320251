// ----------------------------------------------------------------------
// ring_master.sv          Ring master node and return register
// ----------------------------------------------------------------------

module ring_master (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Ring
  input  logic        ring_data_in,
  input  logic        ring_frame_in,
  output logic        ring_data_out,
  output logic        ring_frame_out,
  output logic        chain_data_out,
  output logic        chain_frame_out,
  input  logic        chain_data_in,
  input  logic        chain_frame_in,

  // Core configuration
  output logic        top_offset_control,
  output logic        top_correlator,
  output logic [15:0] sync_pattern,
  output logic [4:0]  sync_threshold,
  output logic [10:0] offset_min,
  output logic        config_ready,

  // Core status
  input  logic [15:0] top_status,
  input  logic [87:0] lane_offset
);

  // ====================================================================
  // Master node (hop 1)
  // ====================================================================
  logic        accept;
  logic [5:0]  address;
  logic [15:0] read_value;
  logic        write_strobe;
  logic [15:0] write_data;

  ring_node u_node (
    .ring_clk     (ring_clk),
    .ring_reset   (ring_reset),
    .data_in      (ring_data_in),
    .frame_in     (ring_frame_in),
    .data_out     (chain_data_out),
    .frame_out    (chain_frame_out),
    .accept       (accept),
    .address      (address),
    .read_value   (read_value),
    .write_strobe (write_strobe),
    .write_data   (write_data)
  );

  top_registers u_registers (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .scan_en            (scan_en),
    .address            (address),
    .read_value         (read_value),
    .write_strobe       (write_strobe),
    .write_data         (write_data),
    .accept             (accept),
    .clk                (clk),
    .core_reset         (core_reset),
    .config_ready       (config_ready),
    .top_offset_control (top_offset_control),
    .top_correlator     (top_correlator),
    .sync_pattern       (sync_pattern),
    .sync_threshold     (sync_threshold),
    .offset_min         (offset_min),
    .top_status         (top_status),
    .lane_offset        (lane_offset)
  );

  // ====================================================================
  // Return register
  // ====================================================================
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_data_out  <= 1'b0;
      ring_frame_out <= 1'b0;
    end else begin
      ring_data_out  <= chain_data_in;
      ring_frame_out <= chain_frame_in;
    end
  end

endmodule
