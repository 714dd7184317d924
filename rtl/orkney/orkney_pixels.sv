// ============================================================================
// orkney_pixels.sv            Pixel chain end, record expansion and stream
// ============================================================================

module orkney_pixels (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,
  input  logic        march_start,
  input  logic        lite_edge,

  input  logic        px_valid,
  input  logic [1:0]  px_kind,
  input  logic [19:0] px_tag,
  input  logic [63:0] px_data,
  output logic        px_ready,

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

  logic        receiver_valid;
  logic [85:0] receiver_data;
  logic        receiver_pop;
  logic        arrival_valid_q;
  logic [85:0] arrival_q;
  logic        arrival_pop;
  logic [1:0]  arrival_kind;
  logic [7:0]  arrival_group;
  logic        token_pop;
  logic        token_taken_q;

  chain_rx #(.WIDTH(86)) u_receiver (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (px_valid),
    .in_data   ({px_kind, px_tag, px_data}),
    .in_ready  (px_ready),
    .out_valid (receiver_valid),
    .out_data  (receiver_data),
    .out_pop   (receiver_pop)
  );

  // The receiver stands at the chain end, away from the stream output, so
  // its read mux drives only this register.
  assign receiver_pop = ~arrival_valid_q | arrival_pop;
  assign token_pop    = receiver_pop & receiver_valid & receiver_data[85:84] == KIND_TOKEN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid_q <= 1'b0;
      token_taken_q   <= 1'b0;
    end else begin
      if (receiver_pop) begin
        arrival_valid_q <= receiver_valid;
      end
      token_taken_q <= token_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (receiver_pop) begin
      arrival_q <= receiver_data;
    end
  end

  assign arrival_kind  = arrival_q[85:84];
  assign arrival_group = arrival_q[71:64];

  // ==========================================================================
  // Head item
  // ==========================================================================

  logic        head_valid_q;
  logic        head_stream_q;
  logic        head_record_q;
  logic        head_run_q;
  logic [18:0] head_tag_q;
  logic [63:0] head_data_q;
  logic        head_pop;
  logic        stream_space;
  logic        queue_full;

  // The head item is registered with its handling decoded, so the chain
  // receiver's read mux stays off the paths into the stream and the queue.
  // The end token is counted as it leaves the receiver and then dropped.
  // A column-end record leaves its own group at once as a beat, and queues
  // the groups above it as a run of zeros. Group 128 has no beat, and group
  // 127 has no zeros above it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      head_stream_q <= 1'b0;
      head_record_q <= 1'b0;
      head_run_q    <= 1'b0;
    end else if (arrival_pop) begin
      head_valid_q  <= arrival_valid_q;
      head_stream_q <= arrival_kind == KIND_BEAT || (arrival_kind == KIND_COLUMN_END && !arrival_group[7]);
      head_record_q <= arrival_kind == KIND_RUN || (arrival_kind == KIND_COLUMN_END && arrival_group < 8'd127);
      head_run_q    <= arrival_kind == KIND_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_pop) begin
      head_tag_q  <= {arrival_q[83:72], arrival_q[70:64]};
      head_data_q <= arrival_q[63:0];
    end
  end

  assign head_pop    = head_valid_q & (~head_stream_q | stream_space) & (~head_record_q | ~queue_full);
  assign arrival_pop = ~head_valid_q | head_pop;

  // ==========================================================================
  // Record queue
  // ==========================================================================

  // Each entry is a run: eye and column, first group, groups less one, shade
  logic [6:0]  record_group;
  logic [6:0]  record_remaining;
  logic [7:0]  record_shade;
  logic        record_push;
  logic        record_pop;
  logic        queue_valid;
  logic [33:0] queue_data;

  always_comb begin
    if (head_run_q) begin
      record_group     = head_tag_q[6:0];
      record_remaining = head_data_q[14:8] - 7'd1;
      record_shade     = head_data_q[7:0];
    end else begin
      record_group     = head_tag_q[6:0] + 7'd1;
      record_remaining = 7'd126 - head_tag_q[6:0];
      record_shade     = 8'd0;
    end
  end

  assign record_push = head_pop & head_record_q;

  orkney_record_queue #(.DEPTH(96), .WIDTH(34)) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (record_push),
    .push_data ({head_tag_q[18:7], record_group, record_remaining, record_shade}),
    .full      (queue_full),
    .pop       (record_pop),
    .out_valid (queue_valid),
    .out_data  (queue_data)
  );

  // ==========================================================================
  // Expansion
  // ==========================================================================

  logic        expand_valid_q;
  logic [11:0] expand_column_q;
  logic [6:0]  expand_group_q;
  logic [6:0]  expand_remaining_q;
  logic [7:0]  expand_shade_q;
  logic        expand_emit;
  logic        expand_finishing;

  // Beats from the chain go first, and expansion fills the other cycles. A
  // column-end record that waits for queue room must not hold expansion
  // back, since only expansion frees the queue.
  assign expand_emit      = expand_valid_q & stream_space & ~(head_pop & head_stream_q);
  assign expand_finishing = expand_emit && expand_remaining_q == 7'd0;
  assign record_pop       = queue_valid & (~expand_valid_q | expand_finishing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_valid_q <= 1'b0;
    end else if (record_pop) begin
      expand_valid_q <= 1'b1;
    end else if (expand_finishing) begin
      expand_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop) begin
      expand_column_q    <= queue_data[33:22];
      expand_group_q     <= queue_data[21:15];
      expand_remaining_q <= queue_data[14:8];
      expand_shade_q     <= queue_data[7:0];
    end else if (expand_emit) begin
      expand_group_q     <= expand_group_q + 7'd1;
      expand_remaining_q <= expand_remaining_q - 7'd1;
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

  assign load      = (head_pop & head_stream_q) | expand_emit;
  assign load_data = expand_emit ? {8{expand_shade_q}} : head_data_q;
  assign load_user = expand_emit ? {expand_column_q, expand_group_q} : head_tag_q;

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

  // Two output entries, written from the load side and read in turn.
  // pix_tready arrives late, so it only moves the read side: the entry
  // select, the entry count and the flop that records a last beat taken.
  logic [63:0] slot_data_q [2];
  logic [18:0] slot_user_q [2];
  logic [1:0]  slot_last_q;
  logic        write_slot_q;
  logic        read_slot_q;
  logic [1:0]  held_q;
  logic        taken;
  logic        last_taken_q;

  assign stream_space = ~held_q[1];
  assign taken        = pix_tvalid & pix_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_last_q  <= '0;
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
      held_q       <= '0;
      last_taken_q <= 1'b0;
    end else begin
      if (load) begin
        slot_last_q[write_slot_q] <= load_last;
        write_slot_q              <= ~write_slot_q;
      end
      if (taken) begin
        read_slot_q <= ~read_slot_q;
      end
      held_q       <= held_q + {1'b0, load} - {1'b0, taken};
      last_taken_q <= taken & pix_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_data_q[write_slot_q] <= load_data;
      slot_user_q[write_slot_q] <= load_user;
    end
  end

  assign pix_tvalid = held_q != 2'd0;
  assign pix_tdata  = slot_data_q[read_slot_q];
  assign pix_tuser  = slot_user_q[read_slot_q];
  assign pix_tlast  = slot_last_q[read_slot_q];

  // ==========================================================================
  // Frame end
  // ==========================================================================

  logic        token_seen_q;
  logic        beats_done_q;
  logic        counting_q;
  logic [31:0] cycles_q;
  logic        carry_q;
  logic [31:0] steps_q;
  logic        done_q;
  logic        done_held_q;
  logic        capture_q;
  logic [31:0] step_count_q;
  logic [31:0] march_cycles_q;

  // The frame ends once the end token has arrived and its last beat has
  // left, in either order.
  assign frame_end  = token_seen_q & beats_done_q;
  assign frame_done = done_q | done_held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_seen_q <= 1'b0;
      beats_done_q <= 1'b0;
    end else begin
      token_seen_q <= (token_seen_q | token_taken_q) & ~frame_end;
      beats_done_q <= (beats_done_q | last_taken_q) & ~frame_end;
    end
  end

  // The register domain reads frame_done and the results, so they and the
  // counts behind them are cleared only at clk edges
  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      counting_q     <= 1'b0;
      cycles_q       <= '0;
      carry_q        <= 1'b0;
      steps_q        <= '0;
      done_q         <= 1'b0;
      done_held_q    <= 1'b0;
      capture_q      <= 1'b0;
      step_count_q   <= '0;
      march_cycles_q <= '0;
    end else begin
      done_q      <= frame_end;
      done_held_q <= done_q;

      if (march_start) begin
        counting_q <= 1'b1;
        cycles_q   <= '0;
        carry_q    <= 1'b0;
      end else begin
        if (token_taken_q) begin
          counting_q <= 1'b0;
        end
        // The count runs in two halves, the upper one taking the lower
        // one's carry: as one 32-bit incrementer it was a chain of 31
        // gates, 0.279 ns over the period at the slow corner (orkney run
        // 31, flat timing). The carry is registered one count ahead,
        // because the upper half's clock gate is clocked about 2 ns before
        // its registers and the 16-input AND missed its enable check by
        // 0.045 ns (orkney run 32). carry_q always equals &cycles_q[15:0].
        if (counting_q & ~token_taken_q) begin
          cycles_q[15:0] <= cycles_q[15:0] + 16'd1;
          carry_q        <= cycles_q[15:0] == 16'hFFFE;
          if (carry_q) begin
            cycles_q[31:16] <= cycles_q[31:16] + 16'd1;
          end
        end
      end

      // The token is decoded a cycle after it leaves the receiver, so that
      // cycle is not counted
      if (token_taken_q) begin
        steps_q <= arrival_q[31:0];
      end

      // Results change one clk cycle after the edge where the register
      // domain counts the frame, so the register domain sees FRAME_COUNT,
      // STEP_COUNT and MARCH_CYCLES move together at its next edge. The
      // capture is registered because its registers lie at both ends of
      // the strip, behind one clock gate, and its enable must cross it.
      capture_q <= frame_done & lite_edge;
      if (capture_q) begin
        step_count_q   <= steps_q;
        march_cycles_q <= cycles_q;
      end
    end
  end

  assign step_count   = step_count_q;
  assign march_cycles = march_cycles_q;

endmodule
