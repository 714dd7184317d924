// ============================================================================
// march_packer.sv             Pixel packer, partial groups to chain items
// ============================================================================

module march_packer #(
  parameter int RAYS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_valid,
  input  logic [3:0]  fill_slot,
  input  logic        fill_last,
  input  logic        fill_eye,
  input  logic [10:0] fill_column,
  input  logic [10:0] fill_horizon_old,
  input  logic [10:0] fill_horizon_new,
  input  logic [7:0]  fill_shade,
  output logic        pack_stall,

  output logic        beat_valid,
  output logic [83:0] beat_item,
  input  logic        beat_pop,
  output logic        run_valid,
  output logic [35:0] run_item,
  input  logic        run_pop,
  output logic        end_valid,
  output logic [83:0] end_item,
  input  logic        end_pop
);

  // ==========================================================================
  // Groups touched by the step
  // ==========================================================================

  logic [7:0] group_old;
  logic [7:0] group_new;
  logic [2:0] row_old;
  logic [2:0] row_new;
  logic [7:0] run_first;
  logic [8:0] run_count;

  assign group_old = fill_horizon_old[10:3];
  assign group_new = fill_horizon_new[10:3];
  assign row_old   = fill_horizon_old[2:0];
  assign row_new   = fill_horizon_new[2:0];

  // First whole group above the old horizon, ceil(H / 8)
  assign run_first = group_old + {7'd0, (row_old != 3'd0)};
  assign run_count = {1'b0, group_new} - {1'b0, run_first};

  // ==========================================================================
  // Pixels of the slot's partial group
  // ==========================================================================

  logic [63:0] partial_q [RAYS];
  logic [63:0] partial_old;
  logic        same_group;
  logic [63:0] top_beat;
  logic [63:0] partial_new;

  always_comb begin
    partial_old = '0;
    for (int slot = 0; slot < RAYS; slot++) begin
      if (fill_slot == 4'(slot)) begin
        partial_old = partial_q[slot];
      end
    end
  end

  assign same_group = (group_new == group_old);

  // Rows below the old horizon keep their shade and the rows above it take the
  // step's. A ray's first step has an old horizon of 0, so nothing of the
  // slot's previous ray survives the row mask.
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      if (row < row_old) begin
        top_beat[8*row +: 8] = partial_old[8*row +: 8];
      end else begin
        top_beat[8*row +: 8] = fill_shade;
      end

      if (same_group & (row < row_old)) begin
        partial_new[8*row +: 8] = partial_old[8*row +: 8];
      end else if (row < row_new) begin
        partial_new[8*row +: 8] = fill_shade;
      end else begin
        partial_new[8*row +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RAYS; slot++) begin
      if (fill_valid && fill_slot == 4'(slot)) begin
        partial_q[slot] <= partial_new;
      end
    end
  end

  // ==========================================================================
  // Items
  // ==========================================================================

  logic        beat_push;
  logic        run_push;
  logic        end_push;
  logic [19:0] beat_tag;
  logic [19:0] run_tag;
  logic [19:0] end_tag;

  assign beat_push = fill_valid & (row_old != 3'd0) & ~same_group;
  assign run_push  = fill_valid & ~run_count[8] & (run_count != 9'd0);
  assign end_push  = fill_valid & fill_last;

  assign beat_tag = {fill_eye, fill_column, group_old};
  assign run_tag  = {fill_eye, fill_column, run_first};
  assign end_tag  = {fill_eye, fill_column, group_new};

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic beat_full_next;
  logic run_full_next;
  logic end_full_next;

  march_queue #(.WIDTH(84), .DEPTH(8)) u_beat_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_push),
    .push_data ({beat_tag, top_beat}),
    .pop       (beat_pop),
    .out_valid (beat_valid),
    .out_data  (beat_item),
    .full_next (beat_full_next)
  );

  march_queue #(.WIDTH(36)) u_run_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (run_push),
    .push_data ({run_tag, run_count[7:0], fill_shade}),
    .pop       (run_pop),
    .out_valid (run_valid),
    .out_data  (run_item),
    .full_next (run_full_next)
  );

  march_queue #(.WIDTH(84)) u_end_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (end_push),
    .push_data ({end_tag, partial_new}),
    .pop       (end_pop),
    .out_valid (end_valid),
    .out_data  (end_item),
    .full_next (end_full_next)
  );

  // The core sends no step while pack_stall is high. Stalling only once a
  // queue is full still leaves room for the one step of any other cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_stall <= 1'b0;
    end else begin
      pack_stall <= beat_full_next | run_full_next | end_full_next;
    end
  end

endmodule
