// ============================================================================
// march_blockmax.sv           Block-maximum map, build, dilation, lookup
// ============================================================================

module march_blockmax (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        post_valid,
  input  logic [9:0]  post_index,
  input  logic [63:0] post_data,
  input  logic [5:0]  lookup_block,
  output logic [15:0] lookup_max,
  output logic        map_ready
);

  logic [15:0] map_q [64];

  logic        beat_valid_q;
  logic [15:0] beat_max_q;
  logic [5:0]  beat_block_q;
  logic        beat_first_q;
  logic        beat_final_q;

  logic        dilate_q;
  logic        dilate_pass_q;
  logic [6:0]  sweep_q;
  logic [5:0]  sweep_block;
  logic [15:0] sweep_current_q;
  logic [15:0] sweep_pair_q;
  logic [5:0]  sweep_write_block_q;
  logic        sweep_row_start;
  logic        sweep_end;

  logic [15:0] pair_low;
  logic [15:0] pair_high;
  logic [5:0]  read_block;
  logic [15:0] read_max;
  logic [15:0] merge_operand;
  logic [15:0] merged;
  logic [15:0] current_merged;
  logic        write_enable;
  logic [5:0]  write_block;
  logic [15:0] write_max;

  // ==========================================================================
  // Post beat maximum
  // ==========================================================================

  // Beat n holds four posts of row n >> 4, all in block (n[3:1], n[9:7]).
  // The first beat of a block overwrites it, so the map needs no clearing.
  assign pair_low  = (post_data[31:16] > post_data[15:0])  ? post_data[31:16] : post_data[15:0];
  assign pair_high = (post_data[63:48] > post_data[47:32]) ? post_data[63:48] : post_data[47:32];

  always_ff @(posedge clk) begin
    beat_max_q   <= (pair_high > pair_low) ? pair_high : pair_low;
    beat_block_q <= {post_index[9:7], post_index[3:1]};
    beat_first_q <= (post_index[6:4] == 3'd0) & ~post_index[0];
    beat_final_q <= (post_index == 10'd1023);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= post_valid;
    end
  end

  // ==========================================================================
  // Shared read port and merge
  // ==========================================================================

  // Pass 0 sweeps along rows and pass 1 along columns.
  assign sweep_block = dilate_pass_q ? {sweep_q[2:0], sweep_q[5:3]} : sweep_q[5:0];

  always_comb begin
    if (map_ready) begin
      read_block = lookup_block;
    end else if (dilate_q) begin
      read_block = sweep_block;
    end else begin
      read_block = beat_block_q;
    end
  end

  assign read_max      = map_q[read_block];
  assign lookup_max    = read_max;
  assign merge_operand = dilate_q ? sweep_pair_q : beat_max_q;
  assign merged        = (read_max > merge_operand) ? read_max : merge_operand;

  // ==========================================================================
  // Dilation sweep
  // ==========================================================================

  // Each pass reads entry i while it writes entry i - 1, from the two
  // entries before i held in registers. Step 64 only writes entry 63.
  assign sweep_row_start = (sweep_q[2:0] == 3'd0);
  assign sweep_end       = sweep_q[6];
  assign current_merged  = (read_max > sweep_current_q) ? read_max : sweep_current_q;

  always_ff @(posedge clk) begin
    sweep_current_q     <= read_max;
    sweep_pair_q        <= sweep_row_start ? read_max : current_merged;
    sweep_write_block_q <= sweep_block;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dilate_q      <= 1'b0;
      dilate_pass_q <= 1'b0;
      sweep_q       <= 7'd0;
      map_ready     <= 1'b0;
    end else if (frame_start) begin
      dilate_q      <= 1'b0;
      dilate_pass_q <= 1'b0;
      sweep_q       <= 7'd0;
      map_ready     <= 1'b0;
    end else if (beat_valid_q && beat_final_q) begin
      dilate_q      <= 1'b1;
      dilate_pass_q <= 1'b0;
      sweep_q       <= 7'd0;
    end else if (dilate_q) begin
      if (sweep_end) begin
        sweep_q       <= 7'd0;
        dilate_pass_q <= 1'b1;
        dilate_q      <= ~dilate_pass_q;
        map_ready     <= dilate_pass_q;
      end else begin
        sweep_q <= sweep_q + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Map entries
  // ==========================================================================

  always_comb begin
    if (dilate_q) begin
      write_enable = (sweep_q != 7'd0);
      write_block  = sweep_write_block_q;
      write_max    = sweep_row_start ? sweep_pair_q : merged;
    end else begin
      write_enable = beat_valid_q;
      write_block  = beat_block_q;
      write_max    = beat_first_q ? beat_max_q : merged;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      map_q[write_block] <= write_max;
    end
  end

endmodule
