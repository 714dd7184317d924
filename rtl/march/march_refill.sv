// ============================================================================
// march_refill.sv             Refill chain receive, decode and forward
// ============================================================================

module march_refill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chain_last,

  input  logic        rf_in_valid,
  output logic        rf_in_ready,
  input  logic [1:0]  rf_in_kind,
  input  logic [63:0] rf_in_data,
  output logic        rf_out_valid,
  input  logic        rf_out_ready,
  output logic [1:0]  rf_out_kind,
  output logic [63:0] rf_out_data,

  output logic [25:0] cfg_x0_eye0,
  output logic [25:0] cfg_y0_eye0,
  output logic [25:0] cfg_x0_eye1,
  output logic [25:0] cfg_y0_eye1,
  output logic [19:0] cfg_eye_height,
  output logic [11:0] cfg_centre_row,
  output logic [15:0] cfg_focal,
  output logic [15:0] cfg_inverse_focal,
  output logic [35:0] cfg_focal_height,
  output logic [23:0] cfg_slope_start,
  output logic [3:0]  cfg_range_start_shift,
  output logic [15:0] cfg_range_limit,
  output logic [10:0] cfg_step_limit,
  output logic [7:0]  cfg_shade_base,
  output logic [7:0]  cfg_light_x,
  output logic [7:0]  cfg_light_y,
  output logic [3:0]  cfg_fog_shift,
  output logic [3:0]  cfg_clear_shift,

  output logic        frame_start,
  output logic        post_valid,
  output logic [9:0]  post_index,
  output logic [63:0] post_data,
  output logic        desc_valid,
  output logic [43:0] desc_data,
  input  logic        desc_ready,
  output logic        column_launched,
  output logic        mark_arrived
);

  localparam logic [1:0] KIND_CONFIG     = 2'd0;
  localparam logic [1:0] KIND_POST       = 2'd1;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd2;
  localparam logic [1:0] KIND_MARK       = 2'd3;

  // ==========================================================================
  // Chain input
  // ==========================================================================

  logic        head_valid;
  logic [65:0] head;
  logic [1:0]  head_kind;
  logic [63:0] head_data;
  logic        pop;

  chain_rx #(.WIDTH(66)) u_receiver (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rf_in_valid),
    .in_data   ({rf_in_kind, rf_in_data}),
    .in_ready  (rf_in_ready),
    .out_valid (head_valid),
    .out_data  (head),
    .out_pop   (pop)
  );

  assign head_kind = head[65:64];
  assign head_data = head[63:0];

  // ==========================================================================
  // Take or forward
  // ==========================================================================

  logic ready_seen_q;
  logic is_descriptor;
  logic take;
  logic forward;
  logic config_beat;
  logic post_beat;
  logic mark_beat;

  // The downstream ready is used only through this copy, so the input port
  // ends at a flop and the round trip stays at two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= rf_out_ready;
    end
  end

  assign is_descriptor = head_valid & (head_kind == KIND_DESCRIPTOR);
  assign desc_valid    = is_descriptor;
  assign desc_data     = head_data[43:0];
  assign take          = is_descriptor & desc_ready;

  // The last partition holds a descriptor until its own queue has room
  assign forward = head_valid & ready_seen_q & ~take & ~(is_descriptor & chain_last);
  assign pop     = take | forward;

  assign config_beat = forward & (head_kind == KIND_CONFIG);
  assign post_beat   = forward & (head_kind == KIND_POST);
  assign mark_beat   = forward & (head_kind == KIND_MARK);

  // ==========================================================================
  // Chain output
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_out_valid <= 1'b0;
    end else begin
      rf_out_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      rf_out_kind <= head_kind;
      rf_out_data <= head_data;
    end
  end

  // ==========================================================================
  // Frame events
  // ==========================================================================

  logic config_run_q;
  logic first_config;

  // A frame starts with the first of its run of config beats
  assign first_config = config_beat & ~config_run_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_run_q    <= 1'b0;
      frame_start     <= 1'b0;
      column_launched <= 1'b0;
      mark_arrived    <= 1'b0;
    end else begin
      if (pop) begin
        config_run_q <= (head_kind == KIND_CONFIG);
      end
      frame_start     <= first_config;
      column_launched <= take;
      mark_arrived    <= mark_beat;
    end
  end

  // ==========================================================================
  // Posts
  // ==========================================================================

  // post_index counts the posts already written, so it names the beat held in
  // post_data while post_valid is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
      post_index <= 10'd0;
    end else begin
      post_valid <= post_beat;
      if (first_config) begin
        post_index <= 10'd0;
      end else if (post_valid) begin
        post_index <= post_index + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (post_beat) begin
      post_data <= head_data;
    end
  end

  // ==========================================================================
  // Config registers
  // ==========================================================================

  logic [10:0] step_limit_raw;
  logic [10:0] step_limit_mapped;

  // A step limit of 0 or above 1,024 acts as 1,024
  assign step_limit_raw    = head_data[30:20];
  assign step_limit_mapped = (step_limit_raw == 11'd0 || step_limit_raw > 11'd1024) ? 11'd1024 : step_limit_raw;

  always_ff @(posedge clk) begin
    if (config_beat) begin
      case (head_data[63:60])
        4'd0: cfg_x0_eye0 <= head_data[25:0];
        4'd1: cfg_y0_eye0 <= head_data[25:0];
        4'd2: cfg_x0_eye1 <= head_data[25:0];
        4'd3: cfg_y0_eye1 <= head_data[25:0];
        4'd4: begin
          cfg_eye_height <= head_data[19:0];
          cfg_centre_row <= head_data[43:32];
        end
        4'd5: begin
          cfg_focal         <= head_data[15:0];
          cfg_inverse_focal <= head_data[31:16];
        end
        4'd6: cfg_focal_height <= head_data[35:0];
        4'd7: cfg_slope_start  <= head_data[23:0];
        4'd8: begin
          cfg_range_start_shift <= head_data[3:0];
          cfg_range_limit       <= head_data[19:4];
          cfg_step_limit        <= step_limit_mapped;
        end
        4'd9: begin
          cfg_shade_base  <= head_data[7:0];
          cfg_light_x     <= head_data[15:8];
          cfg_light_y     <= head_data[23:16];
          cfg_fog_shift   <= head_data[27:24];
          cfg_clear_shift <= head_data[31:28];
        end
        default: ;
      endcase
    end
  end

endmodule
