// ----------------------------------------------------------------------
// ring_node.sv            Register ring node
// ----------------------------------------------------------------------

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // Ring
  input  logic        data_in,
  input  logic        frame_in,
  output logic        data_out,
  output logic        frame_out,

  // Register map
  input  logic        accept,
  output logic [5:0]  address,
  input  logic [15:0] read_value,
  output logic        write_strobe,
  output logic [15:0] write_data
);

  localparam logic [4:0] RESPOND_BIT = 5'd11;
  localparam logic [4:0] LAST_BIT    = 5'd27;
  localparam logic [4:0] IDLE        = 5'd28;

  // ====================================================================
  // Frame position
  // ====================================================================
  // A strobe restarts the count at any point, which drops the frame that
  // it cuts short.
  logic [4:0] count;
  logic [4:0] position;
  logic       hop_field;
  logic       address_field;
  logic       data_field;

  assign position      = frame_in ? 5'd0 : count;
  assign hop_field     = position >= 5'd1 && position <= 5'd4;
  assign address_field = position >= 5'd5 && position <= 5'd10;
  assign data_field    = position >= 5'd12 && position <= LAST_BIT;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      count <= IDLE;
    end else if (position != IDLE) begin
      count <= position + 5'd1;
    end
  end

  // ====================================================================
  // Frame fields
  // ====================================================================
  logic        is_write;
  logic        borrow;
  logic        hop_match;
  logic        taken;
  logic        take;
  logic [15:0] data_shift;

  assign take = hop_match && accept;

  // Hop decrement, LSB first
  always_ff @(posedge ring_clk) begin
    if (position == 5'd0) begin
      is_write  <= data_in;
      borrow    <= 1'b1;
    end
    if (hop_field) begin
      borrow    <= borrow && !data_in;
      hop_match <= (position == 5'd1) ? data_in : hop_match && !data_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (address_field) begin
      address <= {data_in, address[5:1]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset || position == 5'd0) begin
      taken <= 1'b0;
    end else if (position == RESPOND_BIT) begin
      taken <= take;
    end
  end

  // Read data is sampled once at the respond bit, so that a shadow
  // refresh during the frame cannot tear it.
  always_ff @(posedge ring_clk) begin
    if (position == RESPOND_BIT) begin
      data_shift <= read_value;
    end else if (data_field) begin
      data_shift <= {data_in, data_shift[15:1]};
    end
  end

  // ====================================================================
  // Write capture
  // ====================================================================
  assign write_strobe = position == LAST_BIT && taken && is_write;
  assign write_data   = {data_in, data_shift[15:1]};

  // ====================================================================
  // Output register
  // ====================================================================
  logic data_next;

  always_comb begin
    data_next = data_in;
    if (hop_field) begin
      data_next = data_in ^ borrow;
    end else if (position == RESPOND_BIT) begin
      data_next = data_in || take;
    end else if (data_field && taken && !is_write) begin
      data_next = data_shift[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      data_out  <= 1'b0;
      frame_out <= 1'b0;
    end else begin
      data_out  <= data_next;
      frame_out <= frame_in;
    end
  end

endmodule
