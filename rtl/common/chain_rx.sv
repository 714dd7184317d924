// ============================================================================
// chain_rx.sv                 Four-entry chain receiver
// ============================================================================

module chain_rx #(
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry_q [4];
  logic [1:0]       write_pointer_q;
  logic [1:0]       read_pointer_q;
  logic [2:0]       count_q;
  logic             pop;
  logic [2:0]       count_next;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Every cycle with in_valid high carries a beat, whatever in_ready shows.
  // The sender's copy of ready falls one edge after ready, so at most two
  // more beats arrive after the count reaches two.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_q[write_pointer_q] <= in_data;
    end
  end

  assign out_valid = (count_q != 3'd0);
  assign out_data  = entry_q[read_pointer_q];
  assign pop       = out_pop & out_valid;

  // ==========================================================================
  // Pointers, count and ready
  // ==========================================================================

  always_comb begin
    count_next = count_q;
    if (in_valid & ~pop) begin
      count_next = count_q + 3'd1;
    end else if (pop & ~in_valid) begin
      count_next = count_q - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      count_q         <= 3'd0;
      in_ready        <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q  <= count_next;
      in_ready <= (count_next < 3'd2);
    end
  end

endmodule
