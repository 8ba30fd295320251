// ----------------------------------------------------------------------
// alignment_buffer.sv     Input register, sample buffer and read side
// ----------------------------------------------------------------------

module alignment_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        config_ready,
  input  logic        clear_error,

  // Partition pins
  input  logic [15:0] afe_sample,
  input  logic        afe_valid,
  input  logic [10:0] align_offset,
  input  logic        align_load,

  // Signal chain
  input  logic [1:0]  consume,
  output logic        issue,
  output logic [47:0] window,

  // Status
  output logic        range_error,
  output logic        stream_busy,
  output logic [10:0] offset_in_force
);

  import tdmr_pkg::*;

  // ====================================================================
  // Input register
  // ====================================================================
  logic [15:0] sample;
  logic        valid;
  logic [10:0] offset_pin;
  logic        load_pin;

  always_ff @(posedge clk) begin
    sample     <= afe_sample;
    offset_pin <= align_offset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid    <= 1'b0;
      load_pin <= 1'b0;
    end else begin
      valid    <= afe_valid;
      load_pin <= align_load;
    end
  end

  // ====================================================================
  // Offsets
  // ====================================================================
  logic [10:0] offset;
  logic        stream_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      offset <= 11'(OFFSET_RESET);
    end else if (load_pin) begin
      offset <= offset_pin;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_in_force <= 11'(OFFSET_RESET);
    end else if (stream_start) begin
      offset_in_force <= offset;
    end
  end

  // ====================================================================
  // Write side
  // ====================================================================
  logic        stream_end;
  logic [12:0] end_address;
  logic        writing;
  logic        write_enable;
  logic [9:0]  write_pointer;
  logic [63:0] write_data;

  write_packer u_packer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .config_ready  (config_ready),
    .sample        (sample),
    .valid         (valid),
    .stream_start  (stream_start),
    .stream_end    (stream_end),
    .end_address   (end_address),
    .writing       (writing),
    .write_enable  (write_enable),
    .write_pointer (write_pointer),
    .write_data    (write_data)
  );

  // ====================================================================
  // Sample buffer
  // ====================================================================
  // Word w is held in SRAM w mod 2 at row (w / 2) mod 128.
  logic [1:0]  read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data_even;
  logic [63:0] read_data_odd;

  sample_ram u_ram0 (
    .clk           (clk),
    .write_enable  (write_enable && !write_pointer[0]),
    .write_address (write_pointer[7:1]),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data_even)
  );

  sample_ram u_ram1 (
    .clk           (clk),
    .write_enable  (write_enable && write_pointer[0]),
    .write_address (write_pointer[7:1]),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data_odd)
  );

  // ====================================================================
  // Read side
  // ====================================================================
  logic range_error_event;
  logic read_busy;

  read_controller u_reader (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .stream_start      (stream_start),
    .offset            (offset),
    .stream_end        (stream_end),
    .end_address       (end_address),
    .write_enable      (write_enable),
    .write_pointer     (write_pointer),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data_even    (read_data_even),
    .read_data_odd     (read_data_odd),
    .consume           (consume),
    .issue             (issue),
    .window            (window),
    .range_error_event (range_error_event),
    .busy              (read_busy)
  );

  assign stream_busy = writing || read_busy;

  // ====================================================================
  // Range error
  // ====================================================================
  // An error in the cycle of a clearing load is kept.
  always_ff @(posedge clk) begin
    if (reset) begin
      range_error <= 1'b0;
    end else if (range_error_event) begin
      range_error <= 1'b1;
    end else if (clear_error) begin
      range_error <= 1'b0;
    end
  end

endmodule
