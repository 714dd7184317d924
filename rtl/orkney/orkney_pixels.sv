// ============================================================================
// orkney_pixels.sv            Pixel chain end, record expansion and stream
// ============================================================================

module orkney_pixels (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        march_start,
  input  logic        lite_edge,

  input  logic        px_valid,
  input  logic [1:0]  px_kind,
  input  logic [19:0] px_tag,
  input  logic [63:0] px_data,
  output logic        px_ready,

  input  logic        record_mode,
  input  logic        staging_full,
  output logic        record_write,
  output logic [63:0] record_data,
  input  logic        staging_valid,
  input  logic [34:0] staging_data,
  output logic        record_pop,

  output logic        pix_tvalid,
  input  logic        pix_tready,
  output logic [63:0] pix_tdata,
  output logic [18:0] pix_tuser,
  output logic        pix_tlast,

  output logic        frame_end,
  output logic        frame_done,
  output logic [31:0] step_count,
  output logic [31:0] march_cycles
);

  localparam logic [1:0]  KIND_BEAT       = 2'd0;
  localparam logic [1:0]  KIND_RUN        = 2'd1;
  localparam logic [1:0]  KIND_COLUMN_END = 2'd2;
  localparam logic [1:0]  KIND_TOKEN      = 2'd3;
  localparam logic [18:0] LAST_BEAT       = 19'd327679;

  // ==========================================================================
  // Chain receiver
  // ==========================================================================

  logic        head_valid;
  logic [85:0] head;
  logic        head_pop;
  logic [1:0]  head_kind;
  logic [19:0] head_tag;
  logic [63:0] head_data;
  logic [7:0]  head_group;

  chain_rx #(.WIDTH(86)) u_receiver (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (px_valid),
    .in_data   ({px_kind, px_tag, px_data}),
    .in_ready  (px_ready),
    .out_valid (head_valid),
    .out_data  (head),
    .out_pop   (head_pop)
  );

  assign head_kind  = head[85:84];
  assign head_tag   = head[83:64];
  assign head_data  = head[63:0];
  assign head_group = head_tag[7:0];

  // ==========================================================================
  // Head item
  // ==========================================================================

  logic stream_space;
  logic end_has_beat;
  logic end_has_run;
  logic head_wants_stream;
  logic token_pop;

  // A column-end record leaves its own group at once as a beat, and queues
  // the groups above it as a run of zeros. Group 128 has no beat, and group
  // 127 has no zeros above it.
  assign end_has_beat = ~head_group[7];
  assign end_has_run  = head_group < 8'd127;

  always_comb begin
    case (head_kind)
      KIND_BEAT: begin
        head_wants_stream = 1'b1;
        head_pop          = head_valid & stream_space;
      end
      KIND_RUN: begin
        head_wants_stream = 1'b0;
        head_pop          = head_valid & ~staging_full;
      end
      KIND_COLUMN_END: begin
        head_wants_stream = end_has_beat;
        head_pop          = head_valid & (~end_has_beat | stream_space) & (~end_has_run | ~staging_full);
      end
      default: begin
        head_wants_stream = 1'b0;
        head_pop          = head_valid;
      end
    endcase
  end

  assign token_pop = head_pop && head_kind == KIND_TOKEN;

  // ==========================================================================
  // Record queue
  // ==========================================================================

  // Record word: eye, column, first group, count and shade
  logic [6:0] record_group;
  logic [7:0] record_count;
  logic [7:0] record_shade;

  always_comb begin
    if (head_kind == KIND_RUN) begin
      record_group = head_group[6:0];
      record_count = head_data[15:8];
      record_shade = head_data[7:0];
    end else begin
      record_group = head_group[6:0] + 7'd1;
      record_count = {1'b0, ~head_group[6:0]};
      record_shade = 8'd0;
    end
  end

  assign record_write = head_pop & ((head_kind == KIND_RUN) | (head_kind == KIND_COLUMN_END & end_has_run));
  assign record_data  = {29'd0, head_tag[19:8], record_group, record_count, record_shade};

  // ==========================================================================
  // Expansion
  // ==========================================================================

  logic        expand_valid_q;
  logic [11:0] expand_column_q;
  logic [6:0]  expand_group_q;
  logic [7:0]  expand_count_q;
  logic [7:0]  expand_shade_q;
  logic        expand_emit;
  logic        expand_finishing;

  // Beats from the chain go first, and expansion fills the other cycles. A
  // column-end record that waits for queue room must not hold expansion
  // back, since only expansion frees the queue.
  assign expand_emit      = expand_valid_q & stream_space & ~(head_pop & head_wants_stream);
  assign expand_finishing = expand_emit && expand_count_q == 8'd1;
  assign record_pop       = record_mode & staging_valid & (~expand_valid_q | expand_finishing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_valid_q  <= 1'b0;
      expand_column_q <= '0;
      expand_group_q  <= '0;
      expand_count_q  <= '0;
      expand_shade_q  <= '0;
    end else if (record_pop) begin
      expand_valid_q  <= 1'b1;
      expand_column_q <= staging_data[34:23];
      expand_group_q  <= staging_data[22:16];
      expand_count_q  <= staging_data[15:8];
      expand_shade_q  <= staging_data[7:0];
    end else if (expand_emit) begin
      expand_valid_q <= ~expand_finishing;
      expand_group_q <= expand_group_q + 7'd1;
      expand_count_q <= expand_count_q - 8'd1;
    end
  end

  // ==========================================================================
  // Stream output
  // ==========================================================================

  logic        load;
  logic [63:0] load_data;
  logic [18:0] load_user;
  logic        load_last;
  logic [18:0] load_count_q;

  assign load      = (head_pop & head_wants_stream) | expand_emit;
  assign load_data = expand_emit ? {8{expand_shade_q}} : head_data;
  assign load_user = expand_emit ? {expand_column_q, expand_group_q} : {head_tag[19:8], head_tag[6:0]};

  // Beats leave in the order they are loaded, so the load count is the
  // count at the port.
  assign load_last = load_count_q == LAST_BEAT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count_q <= '0;
    end else if (load) begin
      load_count_q <= load_last ? 19'd0 : load_count_q + 19'd1;
    end
  end

  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic [18:0] out_user_q;
  logic        out_last_q;
  logic        skid_valid_q;
  logic [63:0] skid_data_q;
  logic [18:0] skid_user_q;
  logic        skid_last_q;
  logic        out_free;

  // The skid register keeps pix_tready off the paths into the chain logic
  assign stream_space = ~skid_valid_q;
  assign out_free     = ~out_valid_q | pix_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_last_q   <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q  <= 1'b0;
    end else if (out_free) begin
      if (skid_valid_q) begin
        out_valid_q  <= 1'b1;
        out_last_q   <= skid_last_q;
        skid_valid_q <= 1'b0;
      end else begin
        out_valid_q <= load;
        out_last_q  <= load & load_last;
      end
    end else if (load) begin
      skid_valid_q <= 1'b1;
      skid_last_q  <= load_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid_q) begin
        out_data_q <= skid_data_q;
        out_user_q <= skid_user_q;
      end else if (load) begin
        out_data_q <= load_data;
        out_user_q <= load_user;
      end
    end else if (load) begin
      skid_data_q <= load_data;
      skid_user_q <= load_user;
    end
  end

  assign pix_tvalid = out_valid_q;
  assign pix_tdata  = out_data_q;
  assign pix_tuser  = out_user_q;
  assign pix_tlast  = out_last_q;

  // ==========================================================================
  // Frame end
  // ==========================================================================

  logic        token_seen_q;
  logic        beats_done_q;
  logic        counting_q;
  logic [31:0] cycles_q;
  logic [31:0] steps_q;
  logic        done_q;
  logic        done_held_q;
  logic [31:0] step_count_q;
  logic [31:0] march_cycles_q;

  // The frame ends once the end token has arrived and its last beat has
  // left, in either order.
  assign frame_end  = token_seen_q & beats_done_q;
  assign frame_done = done_q | done_held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_seen_q   <= 1'b0;
      beats_done_q   <= 1'b0;
      counting_q     <= 1'b0;
      cycles_q       <= '0;
      steps_q        <= '0;
      done_q         <= 1'b0;
      done_held_q    <= 1'b0;
      step_count_q   <= '0;
      march_cycles_q <= '0;
    end else begin
      token_seen_q <= (token_seen_q | token_pop) & ~frame_end;
      beats_done_q <= (beats_done_q | (pix_tvalid & pix_tready & pix_tlast)) & ~frame_end;
      done_q       <= frame_end;
      done_held_q  <= done_q;

      if (march_start) begin
        counting_q <= 1'b1;
        cycles_q   <= '0;
      end else begin
        if (token_pop) begin
          counting_q <= 1'b0;
        end
        if (counting_q) begin
          cycles_q <= cycles_q + 32'd1;
        end
      end

      if (token_pop) begin
        steps_q <= head_data[31:0];
      end

      // Results change at the clk edge where the register domain counts the
      // frame, so FRAME_COUNT, STEP_COUNT and MARCH_CYCLES move together.
      if (frame_done && lite_edge) begin
        step_count_q   <= steps_q;
        march_cycles_q <= cycles_q;
      end
    end
  end

  assign step_count   = step_count_q;
  assign march_cycles = march_cycles_q;

endmodule
