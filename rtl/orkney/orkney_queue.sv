// ============================================================================
// orkney_queue.sv             Four-entry first-in first-out queue in flops
// ============================================================================

module orkney_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [2:0]       count
);

  logic [WIDTH-1:0] entries_q [4];
  logic [1:0]       write_q;
  logic [1:0]       read_q;
  logic [2:0]       count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (pop) begin
        read_q <= read_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  // Entries need no reset, since none is read before it is written
  always_ff @(posedge clk) begin
    if (push) begin
      entries_q[write_q] <= push_data;
    end
  end

  assign out_valid = count_q != 3'd0;
  assign out_data  = entries_q[read_q];
  assign count     = count_q;

endmodule
