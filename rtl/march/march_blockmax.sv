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
  logic        beat_odd_q;
  logic        beat_final_q;
  logic [15:0] beat_even_max_q;

  logic        dilate_q;
  logic        dilate_pass_q;
  logic [6:0]  sweep_q;
  logic        sweep_end;
  logic        sweep_restart;
  logic [5:0]  sweep_next;

  logic [5:0]  read_block_q;
  logic [5:0]  read_block;
  logic [15:0] read_max;
  logic [15:0] read_q;
  logic [15:0] read_previous_q;
  logic [5:0]  pending_block_q;

  logic        write_valid_q;
  logic [5:0]  write_block_q;
  logic [15:0] merge_q;
  logic        merge_alone_q;
  logic [15:0] write_max;

  logic [15:0] pair_low;
  logic [15:0] pair_high;
  logic [15:0] beat_pair_max;
  logic [15:0] sweep_pair_max;

  // ==========================================================================
  // Post beat maximum
  // ==========================================================================

  // Beat n holds four posts of row n >> 4, all in block (n[3:1], n[9:7]).
  // Beats 2m and 2m + 1 share a row and a block, so they are merged into
  // one map write, and two writes to a block are then 16 beats apart. The
  // first row of a block overwrites it, so the map needs no clearing.
  assign pair_low  = (post_data[31:16] > post_data[15:0])  ? post_data[31:16] : post_data[15:0];
  assign pair_high = (post_data[63:48] > post_data[47:32]) ? post_data[63:48] : post_data[47:32];

  always_ff @(posedge clk) begin
    beat_max_q   <= (pair_high > pair_low) ? pair_high : pair_low;
    beat_block_q <= {post_index[9:7], post_index[3:1]};
    beat_first_q <= (post_index[6:4] == 3'd0);
    beat_odd_q   <= post_index[0];
    beat_final_q <= (post_index == 10'd1023);
    if (beat_valid_q && !beat_odd_q) begin
      beat_even_max_q <= beat_max_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= post_valid;
    end
  end

  assign beat_pair_max = (beat_even_max_q > beat_max_q) ? beat_even_max_q : beat_max_q;

  // ==========================================================================
  // Dilation sequence
  // ==========================================================================

  // Each pass takes 66 steps. Step s reads entry s, and writes entry s - 2
  // from entries s - 3 to s - 1, so no entry is read after its own write.
  // Pass 0 sweeps along rows and pass 1 along columns.
  assign sweep_end     = (sweep_q == 7'd65);
  assign sweep_restart = (beat_valid_q & beat_final_q) | (dilate_q & sweep_end);
  assign sweep_next    = sweep_q[5:0] + 6'd1;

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
  // Read port
  // ==========================================================================

  // The read address is registered one cycle ahead, for the beat in flight
  // or the next sweep step. Block 0 starts both passes.
  always_ff @(posedge clk) begin
    if (sweep_restart) begin
      read_block_q <= 6'd0;
    end else if (dilate_q) begin
      read_block_q <= dilate_pass_q ? {sweep_next[2:0], sweep_next[5:3]} : sweep_next;
    end else if (post_valid) begin
      read_block_q <= {post_index[9:7], post_index[3:1]};
    end
  end

  assign read_block = map_ready ? lookup_block : read_block_q;
  assign read_max   = map_q[read_block];
  assign lookup_max = read_max;

  // ==========================================================================
  // Merge and write
  // ==========================================================================

  // A sweep pair holds entry s - 1 alone at a row start, else the maximum
  // of entries s - 2 and s - 1. The write of entry s - 2 then merges entry
  // s - 1 unless s - 2 ends a row.
  assign sweep_pair_max = (read_q > read_previous_q) ? read_q : read_previous_q;

  always_ff @(posedge clk) begin
    read_q          <= read_max;
    read_previous_q <= read_q;
    pending_block_q <= read_block_q;
    if (dilate_q) begin
      write_block_q <= pending_block_q;
      merge_q       <= merge_alone_q ? read_q : sweep_pair_max;
      merge_alone_q <= (sweep_q[2:0] == 3'd0);
    end else begin
      write_block_q <= beat_block_q;
      merge_q       <= beat_pair_max;
      merge_alone_q <= beat_first_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else if (dilate_q) begin
      write_valid_q <= (sweep_q != 7'd0) & ~sweep_end;
    end else begin
      write_valid_q <= beat_valid_q & beat_odd_q;
    end
  end

  assign write_max = (merge_alone_q || merge_q > read_q) ? merge_q : read_q;

  always_ff @(posedge clk) begin
    if (write_valid_q) begin
      map_q[write_block_q] <= write_max;
    end
  end

endmodule
