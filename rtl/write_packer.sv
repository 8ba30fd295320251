// ----------------------------------------------------------------------
// write_packer.sv         Stream detection and 64-bit word packing
// ----------------------------------------------------------------------

module write_packer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        config_ready,

  // Partition input register
  input  logic [15:0] sample,
  input  logic        valid,

  // Stream events
  output logic        stream_start,
  output logic        stream_end,
  output logic [12:0] end_address,
  output logic        writing,

  // SRAM write port
  output logic        write_enable,
  output logic [9:0]  write_pointer,
  output logic [63:0] write_data
);

  logic       valid_previous;
  logic [1:0] pair;
  logic       word_complete;
  logic       capture;

  // ====================================================================
  // Stream start and end
  // ====================================================================
  // valid_previous resets to 1, so a stream that is running when reset
  // ends is never taken for a new one.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_previous <= 1'b1;
    end else begin
      valid_previous <= valid;
    end
  end

  assign stream_start = valid && !valid_previous && config_ready;
  assign stream_end   = writing && !valid;
  assign capture      = valid && (writing || stream_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
    end else begin
      writing <= capture;
    end
  end

  // ====================================================================
  // Word assembly
  // ====================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      pair          <= 2'd0;
      word_complete <= 1'b0;
    end else begin
      word_complete <= capture && pair == 2'd3;
      if (capture) begin
        pair <= pair + 2'd1;
      end else if (stream_end) begin
        pair <= 2'd0;
      end
    end
  end

  // The first pair of a word clears the lanes above it, so a word that a
  // stream end cuts short goes out with its unused lanes at zero.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        lane_clk;
    logic [15:0] lane;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (capture && (pair == 2'(k) || pair == 2'd0)),
      .scan_en   (scan_en),
      .reset     (1'b0),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane <= (pair == 2'(k)) ? sample : 16'h0000;
    end

    assign write_data[16*k +: 16] = lane;
  end

  // ====================================================================
  // Word write
  // ====================================================================
  assign write_enable = word_complete || (stream_end && pair != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 10'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // A full last word is still being written in the end cycle, so the
  // stream's limit is one word past the write pointer then.
  assign end_address = {write_pointer + {9'd0, word_complete}, pair, 1'b0};

endmodule
