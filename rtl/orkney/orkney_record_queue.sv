// ============================================================================
// orkney_record_queue.sv      Run record queue, 96 entries in flops
// ============================================================================

module orkney_record_queue #(
  parameter int DEPTH = 96,
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   entries_q [DEPTH];
  logic [POINTER-1:0] write_q;
  logic [DEPTH-1:0]   read_select_q;
  logic [POINTER:0]   count_q;
  logic               full_q;
  logic               valid_q;

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  // The read side uses a one-hot select, so that no pointer bit drives the
  // select of every entry. Full and valid are flops of their own, since
  // both gate the record path on the far side of the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q       <= '0;
      read_select_q <= DEPTH'(1);
      count_q       <= '0;
      full_q        <= 1'b0;
      valid_q       <= 1'b0;
    end else begin
      if (push) begin
        write_q <= (write_q == POINTER'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      if (push & ~pop) begin
        count_q <= count_q + 1'b1;
        full_q  <= count_q == (POINTER + 1)'(DEPTH - 1);
        valid_q <= 1'b1;
      end else if (pop & ~push) begin
        count_q <= count_q - 1'b1;
        full_q  <= 1'b0;
        valid_q <= count_q != (POINTER + 1)'(1);
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Entries need no reset, since none is read before it is written
  always_ff @(posedge clk) begin
    if (push) begin
      entries_q[write_q] <= push_data;
    end
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  always_comb begin
    out_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      out_data = out_data | (entries_q[index] & {WIDTH{read_select_q[index]}});
    end
  end

  assign full      = full_q;
  assign out_valid = valid_q;

endmodule
