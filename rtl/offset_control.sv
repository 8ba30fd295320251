// ----------------------------------------------------------------------
// offset_control.sv       Lane offsets from the sync-mark times
// ----------------------------------------------------------------------

module offset_control
  import tdmr_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [10:0]      offset_min,
  input  logic [7:0]       input_valid,
  input  logic [7:0]       mark,
  input  logic [7:0]       mark_bit,
  input  logic [7:0]       stream_end,
  output logic [7:0][10:0] align_offset,
  output logic             align_load,
  output logic [15:0]      status
);

  // ====================================================================
  // Mark time base
  // ====================================================================
  // Marks are stamped three cycles after the pair left the partition.
  // Every lane has the same delay, so only the count's origin moves.
  logic [15:0] cycle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // ====================================================================
  // Offset in force per lane
  // ====================================================================
  // The partition registers align_offset and align_load at its pins, so
  // a load reaches its offset register one cycle after align_load. The
  // copy below follows that register, and its value in the cycle before
  // t0 is the offset the partition captures.
  logic             partition_clk;
  logic [7:0][10:0] partition_offset;

  clock_gate u_partition_gate (
    .clk       (clk),
    .enable    (align_load),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (partition_clk)
  );

  always_ff @(posedge partition_clk) begin
    if (reset) begin
      partition_offset <= {8{11'(OFFSET_RESET)}};
    end else begin
      partition_offset <= align_offset;
    end
  end

  // A stream that is running as reset ends is not a new one
  logic [7:0] input_valid_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_last <= '1;
    end else begin
      input_valid_last <= input_valid;
    end
  end

  logic [7:0]       stream_start;
  logic [7:0][10:0] force_offset;
  logic [7:0][16:0] mark_time;
  logic [7:0][10:0] mark_offset;

  assign stream_start = input_valid & ~input_valid_last;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic force_clk;
    logic mark_clk;

    clock_gate u_force_gate (
      .clk       (clk),
      .enable    (stream_start[lane]),
      .scan_en   (scan_en),
      .reset     (reset),
      .gated_clk (force_clk)
    );

    always_ff @(posedge force_clk) begin
      force_offset[lane] <= partition_offset[lane];
    end

    // Lane mark
    clock_gate u_mark_gate (
      .clk       (clk),
      .enable    (mark[lane]),
      .scan_en   (scan_en),
      .reset     (reset),
      .gated_clk (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
      mark_time[lane]   <= {cycle_count, mark_bit[lane]};
      mark_offset[lane] <= force_offset[lane];
    end
  end

  // ====================================================================
  // Round
  // ====================================================================
  logic        latest_clk;
  logic [16:0] latest_time;

  clock_gate u_latest_gate (
    .clk       (clk),
    .enable    (|mark),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (latest_clk)
  );

  // Of two marks in one cycle the one on bit 1 is the later
  always_ff @(posedge latest_clk) begin
    latest_time <= {cycle_count, |(mark & mark_bit)};
  end

  logic [7:0] marked;
  logic       start;

  assign start = enable & (&marked);

  // Any stream end drops the marks gathered so far, unless the load
  // starts in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      marked <= '0;
    end else if (start | (|stream_end)) begin
      marked <= '0;
    end else begin
      marked <= marked | mark;
    end
  end

  // Step tokens
  logic [5:1] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= {step[4:1], start};
    end
  end

  // ====================================================================
  // Step 1: new(i) = force(i) + lead(i)
  // ====================================================================
  logic             new_clk;
  logic [7:0][17:0] new_offset;

  clock_gate u_new_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (new_clk)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_new
    logic [16:0] lead;

    assign lead = latest_time - mark_time[lane];

    always_ff @(posedge new_clk) begin
      new_offset[lane] <= {7'd0, mark_offset[lane]} + {1'b0, lead};
    end
  end

  // ====================================================================
  // Steps 2 and 3: minimum over pairs, then quads
  // ====================================================================
  logic             pair_clk;
  logic [3:0][17:0] pair_min;

  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (step[1]),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (pair_clk)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [17:0] first;
    logic [17:0] second;

    assign first  = new_offset[2 * pair];
    assign second = new_offset[2 * pair + 1];

    always_ff @(posedge pair_clk) begin
      pair_min[pair] <= (second < first) ? second : first;
    end
  end

  logic             quad_clk;
  logic [1:0][17:0] quad_min;

  clock_gate u_quad_gate (
    .clk       (clk),
    .enable    (step[2]),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (quad_clk)
  );

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    logic [17:0] first;
    logic [17:0] second;

    assign first  = pair_min[2 * quad];
    assign second = pair_min[2 * quad + 1];

    always_ff @(posedge quad_clk) begin
      quad_min[quad] <= (second < first) ? second : first;
    end
  end

  // ====================================================================
  // Step 4: lowest new offset
  // ====================================================================
  logic        lowest_clk;
  logic [17:0] lowest;

  clock_gate u_lowest_gate (
    .clk       (clk),
    .enable    (step[3]),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (lowest_clk)
  );

  always_ff @(posedge lowest_clk) begin
    lowest <= (quad_min[1] < quad_min[0]) ? quad_min[1] : quad_min[0];
  end

  // ====================================================================
  // Step 5: base and clamp limits
  // ====================================================================
  // The result new(i) - lowest + OFFSET_MIN is compared with the legal
  // range as new(i) against limits moved by the same base, so that the
  // last step has no carry chain in front of its comparators.
  logic               limit_clk;
  logic [10:0]        base;
  logic signed [19:0] high_limit;
  logic signed [19:0] low_limit;

  clock_gate u_limit_gate (
    .clk       (clk),
    .enable    (step[4]),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    base       <= offset_min - lowest[10:0];
    high_limit <= $signed({2'b00, lowest}) + $signed(20'(OFFSET_MAX_LEGAL)) - $signed({9'd0, offset_min});
    low_limit  <= $signed({2'b00, lowest}) + $signed(20'(OFFSET_MIN_LEGAL)) - $signed({9'd0, offset_min});
  end

  // ====================================================================
  // Step 6: clamp and load
  // ====================================================================
  logic load_clk;

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (step[5]),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (load_clk)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_load
    logic signed [19:0] offset;
    logic [10:0]        clamped;

    assign offset = $signed({2'b00, new_offset[lane]});

    assign clamped = (offset > high_limit) ? 11'(OFFSET_MAX_LEGAL) :
                     (offset < low_limit)  ? 11'(OFFSET_MIN_LEGAL) :
                                             new_offset[lane][10:0] + base;

    always_ff @(posedge load_clk) begin
      if (reset) begin
        align_offset[lane] <= 11'(OFFSET_RESET);
      end else begin
        align_offset[lane] <= clamped;
      end
    end
  end

  // ====================================================================
  // Load strobe and status
  // ====================================================================
  logic [7:0] update_count;

  always_ff @(posedge load_clk) begin
    if (reset) begin
      update_count <= '0;
    end else begin
      update_count <= update_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      align_load <= 1'b0;
    end else begin
      align_load <= step[5];
    end
  end

  assign status = {update_count, marked};

endmodule
