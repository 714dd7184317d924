// ============================================================================
// orkney_refill.sv            Refill chain sequencer and end-token injection
// ============================================================================

module orkney_refill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,

  input  logic        constants_valid,
  output logic [3:0]  config_index,
  input  logic [47:0] config_data,
  input  logic        staging_valid,
  input  logic [63:0] staging_data,
  output logic        post_pop,
  input  logic        descriptor_valid,
  input  logic [43:0] descriptor,
  output logic        descriptor_pop,

  output logic        rf_valid,
  output logic [1:0]  rf_kind,
  output logic [63:0] rf_data,
  input  logic        rf_ready,
  output logic        token_valid,
  input  logic        token_ready,

  output logic        march_start
);

  // ==========================================================================
  // Phases
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE        = 3'd0,
    PHASE_CONFIG      = 3'd1,
    PHASE_POSTS       = 3'd2,
    PHASE_DESCRIPTORS = 3'd3,
    PHASE_MARK        = 3'd4,
    PHASE_TOKEN       = 3'd5
  } phase_t;

  localparam logic [1:0]  KIND_CONFIG     = 2'd0;
  localparam logic [1:0]  KIND_POST       = 2'd1;
  localparam logic [1:0]  KIND_DESCRIPTOR = 2'd2;
  localparam logic [1:0]  KIND_MARK       = 2'd3;

  localparam logic [11:0] LAST_CONFIG     = 12'd9;
  localparam logic [11:0] LAST_POST       = 12'd1023;
  localparam logic [11:0] LAST_DESCRIPTOR = 12'd2559;

  phase_t      phase_q;
  logic [11:0] count_q;
  logic        ready_seen_q;
  logic        token_ready_seen_q;
  logic        source_valid;
  logic        launch;
  logic [1:0]  beat_kind;
  logic [63:0] beat_data;

  always_comb begin
    case (phase_q)
      PHASE_CONFIG: begin
        source_valid = constants_valid;
        beat_kind    = KIND_CONFIG;
        beat_data    = {count_q[3:0], 12'd0, config_data};
      end
      PHASE_POSTS: begin
        source_valid = staging_valid;
        beat_kind    = KIND_POST;
        beat_data    = staging_data;
      end
      PHASE_DESCRIPTORS: begin
        source_valid = descriptor_valid;
        beat_kind    = KIND_DESCRIPTOR;
        beat_data    = {20'd0, descriptor};
      end
      PHASE_MARK: begin
        source_valid = 1'b1;
        beat_kind    = KIND_MARK;
        beat_data    = 64'd0;
      end
      default: begin
        source_valid = 1'b0;
        beat_kind    = KIND_MARK;
        beat_data    = 64'd0;
      end
    endcase
  end

  // The receiver's ready is captured first, and a beat is launched only in a
  // cycle where that copy is high (two-cycle round trip).
  assign launch = ready_seen_q & source_valid;

  // The pops reach the fetch credits and the frame counters, so they are
  // formed from one-hot copies of the phase rather than from the phase and
  // count registers, which fan out across the whole sequencer.
  logic posts_q;
  logic descriptors_q;
  logic first_descriptor_q;

  assign config_index   = count_q[3:0];
  assign post_pop       = ready_seen_q & staging_valid & posts_q;
  assign descriptor_pop = ready_seen_q & descriptor_valid & descriptors_q;
  assign march_start    = descriptor_pop & first_descriptor_q;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic        rf_valid_q;
  logic [1:0]  rf_kind_q;
  logic [63:0] rf_data_q;
  logic        token_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q            <= PHASE_IDLE;
      count_q            <= '0;
      posts_q            <= 1'b0;
      descriptors_q      <= 1'b0;
      first_descriptor_q <= 1'b0;
      ready_seen_q       <= 1'b0;
      token_ready_seen_q <= 1'b0;
      rf_valid_q         <= 1'b0;
      rf_kind_q          <= KIND_CONFIG;
      token_valid_q      <= 1'b0;
    end else begin
      ready_seen_q       <= rf_ready;
      token_ready_seen_q <= token_ready;
      rf_valid_q         <= launch;
      token_valid_q      <= phase_q == PHASE_TOKEN && token_ready_seen_q;

      if (launch) begin
        rf_kind_q <= beat_kind;
      end

      if (frame_start) begin
        phase_q       <= PHASE_CONFIG;
        count_q       <= '0;
        posts_q       <= 1'b0;
        descriptors_q <= 1'b0;
      end else if (launch) begin
        count_q <= count_q + 12'd1;
        case (phase_q)
          PHASE_CONFIG: begin
            if (count_q == LAST_CONFIG) begin
              phase_q <= PHASE_POSTS;
              count_q <= '0;
              posts_q <= 1'b1;
            end
          end
          PHASE_POSTS: begin
            if (count_q == LAST_POST) begin
              phase_q            <= PHASE_DESCRIPTORS;
              count_q            <= '0;
              posts_q            <= 1'b0;
              descriptors_q      <= 1'b1;
              first_descriptor_q <= 1'b1;
            end
          end
          PHASE_DESCRIPTORS: begin
            first_descriptor_q <= 1'b0;
            if (count_q == LAST_DESCRIPTOR) begin
              phase_q       <= PHASE_MARK;
              descriptors_q <= 1'b0;
            end
          end
          default: begin
            phase_q <= PHASE_TOKEN;
          end
        endcase
      end else if (phase_q == PHASE_TOKEN && token_ready_seen_q) begin
        phase_q <= PHASE_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      rf_data_q <= beat_data;
    end
  end

  assign rf_valid    = rf_valid_q;
  assign rf_kind     = rf_kind_q;
  assign rf_data     = rf_data_q;
  assign token_valid = token_valid_q;

endmodule
