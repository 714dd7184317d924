// ============================================================================
// march_pixel_hop.sv          Pixel chain hop and end-token rule
// ============================================================================

module march_pixel_hop (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        px_in_valid,
  output logic        px_in_ready,
  input  logic [1:0]  px_in_kind,
  input  logic [19:0] px_in_tag,
  input  logic [63:0] px_in_data,
  output logic        px_out_valid,
  input  logic        px_out_ready,
  output logic [1:0]  px_out_kind,
  output logic [19:0] px_out_tag,
  output logic [63:0] px_out_data,

  input  logic        beat_valid,
  input  logic [83:0] beat_item,
  output logic        beat_pop,
  input  logic        run_valid,
  input  logic [35:0] run_item,
  output logic        run_pop,
  input  logic        end_valid,
  input  logic [83:0] end_item,
  output logic        end_pop,

  input  logic        fill_valid,
  input  logic        column_launched,
  input  logic        mark_arrived
);

  localparam logic [1:0] KIND_BEAT  = 2'd0;
  localparam logic [1:0] KIND_RUN   = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;
  localparam logic [1:0] KIND_TOKEN = 2'd3;

  localparam logic [1:0] SOURCE_UPSTREAM = 2'd0;
  localparam logic [1:0] SOURCE_BEAT     = 2'd1;
  localparam logic [1:0] SOURCE_RUN      = 2'd2;
  localparam logic [1:0] SOURCE_END      = 2'd3;

  // ==========================================================================
  // Upstream receiver
  // ==========================================================================

  logic        head_valid;
  logic [85:0] head;
  logic [1:0]  head_kind;
  logic [19:0] head_tag;
  logic [63:0] head_data;
  logic        upstream_pop;

  chain_rx #(.WIDTH(86)) u_receiver (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (px_in_valid),
    .in_data   ({px_in_kind, px_in_tag, px_in_data}),
    .in_ready  (px_in_ready),
    .out_valid (head_valid),
    .out_data  (head),
    .out_pop   (upstream_pop)
  );

  assign head_kind = head[85:84];
  assign head_tag  = head[83:64];
  assign head_data = head[63:0];

  // ==========================================================================
  // End-token rule
  // ==========================================================================

  logic        mark_seen_q;
  logic [11:0] columns_open_q;
  logic [21:0] steps_q;
  logic        token_sent;
  logic        end_sent;
  logic        token_free;
  logic [63:0] upstream_data;

  // The token leaves only behind every item of this partition's frame. A
  // column stays open from its descriptor to its column-end record, and the
  // other items of its last step may still wait in the queues.
  assign token_free = mark_seen_q
                    & (columns_open_q == 12'd0)
                    & ~beat_valid
                    & ~run_valid
                    & ~end_valid;

  // A partition retires at most 2 x 1,280 x 1,024 steps in a frame, which
  // fits in 22 bits. The token's sum is registered: the receiver's read
  // mux, a 32-bit add and the 1.7 mm run to the east output register did
  // not fit in one cycle (partition sign-off, setup at the slow corner).
  // token_sum_ok_q marks a sum taken from the head that still stands, so a
  // token leaves at least one cycle after it reaches the head, once a
  // frame. The step count cannot move under it: a step belongs to a column
  // that stays open until its column-end record has left, and token_free
  // needs every column closed and the end queue empty.
  logic [31:0] token_sum_q;
  logic        token_sum_ok_q;

  assign upstream_data = (head_kind == KIND_TOKEN) ? {head_data[63:32], token_sum_q} : head_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_seen_q    <= 1'b0;
      columns_open_q <= 12'd0;
      steps_q        <= 22'd0;
      token_sum_ok_q <= 1'b0;
    end else begin
      if (token_sent) begin
        mark_seen_q <= 1'b0;
      end else if (mark_arrived) begin
        mark_seen_q <= 1'b1;
      end

      if (column_launched & ~end_sent) begin
        columns_open_q <= columns_open_q + 12'd1;
      end else if (end_sent & ~column_launched) begin
        columns_open_q <= columns_open_q - 12'd1;
      end

      if (token_sent) begin
        steps_q <= 22'd0;
      end else if (fill_valid) begin
        steps_q <= steps_q + 22'd1;
      end

      token_sum_ok_q <= head_valid & ~upstream_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      token_sum_q <= head_data[31:0] + {10'd0, steps_q};
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic       ready_seen_q;
  logic [3:0] request;
  logic       upstream_request;
  logic       local_request;
  logic [1:0] last_local_q;
  logic [1:0] local_grant;
  logic [1:0] grant;
  logic       granted;
  logic       launch;

  assign request[SOURCE_UPSTREAM] = head_valid & ((head_kind != KIND_TOKEN) | (token_free & token_sum_ok_q));
  assign request[SOURCE_BEAT]     = beat_valid;
  assign request[SOURCE_RUN]      = run_valid;
  assign request[SOURCE_END]      = end_valid;

  assign upstream_request = request[SOURCE_UPSTREAM];
  assign local_request    = beat_valid | run_valid | end_valid;

  // Local queues in rotation after the last one served
  always_comb begin
    local_grant = last_local_q;
    case (last_local_q)
      SOURCE_BEAT: begin
        if (run_valid) begin
          local_grant = SOURCE_RUN;
        end else if (end_valid) begin
          local_grant = SOURCE_END;
        end else begin
          local_grant = SOURCE_BEAT;
        end
      end
      SOURCE_RUN: begin
        if (end_valid) begin
          local_grant = SOURCE_END;
        end else if (beat_valid) begin
          local_grant = SOURCE_BEAT;
        end else begin
          local_grant = SOURCE_RUN;
        end
      end
      default: begin
        if (beat_valid) begin
          local_grant = SOURCE_BEAT;
        end else if (run_valid) begin
          local_grant = SOURCE_RUN;
        end else begin
          local_grant = SOURCE_END;
        end
      end
    endcase
  end

  // Upstream goes first and the local queues take the free cycles. The west
  // then runs ahead in phase, in the order in which the refill chain deals
  // descriptors. With the east ahead, the last partition took an extra round
  // of rays and ran it alone at the end of the frame.
  assign grant = upstream_request ? SOURCE_UPSTREAM : local_grant;

  assign granted = upstream_request | local_request;

  assign launch       = ready_seen_q & granted;
  assign upstream_pop = launch & (grant == SOURCE_UPSTREAM);
  assign beat_pop     = launch & (grant == SOURCE_BEAT);
  assign run_pop      = launch & (grant == SOURCE_RUN);
  assign end_pop      = launch & (grant == SOURCE_END);
  assign end_sent     = end_pop;
  assign token_sent   = upstream_pop & (head_kind == KIND_TOKEN);

  // ==========================================================================
  // Chain output
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen_q <= 1'b0;
      last_local_q <= SOURCE_END;
      px_out_valid <= 1'b0;
    end else begin
      ready_seen_q <= px_out_ready;
      if (launch & (grant != SOURCE_UPSTREAM)) begin
        last_local_q <= grant;
      end
      px_out_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      case (grant)
        SOURCE_UPSTREAM: begin
          px_out_kind <= head_kind;
          px_out_tag  <= head_tag;
          px_out_data <= upstream_data;
        end
        SOURCE_BEAT: begin
          px_out_kind <= KIND_BEAT;
          px_out_tag  <= beat_item[83:64];
          px_out_data <= beat_item[63:0];
        end
        SOURCE_RUN: begin
          px_out_kind <= KIND_RUN;
          px_out_tag  <= run_item[35:16];
          px_out_data <= {48'd0, run_item[15:0]};
        end
        default: begin
          px_out_kind <= KIND_END;
          px_out_tag  <= end_item[83:64];
          px_out_data <= end_item[63:0];
        end
      endcase
    end
  end

endmodule
