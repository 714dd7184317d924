// ============================================================================
// march_queue.sv              Four-entry item queue
// ============================================================================

module march_queue #(
  parameter int WIDTH = 84
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             full_next
);

  logic [WIDTH-1:0] entry_q [4];
  logic [1:0]       write_pointer_q;
  logic [1:0]       read_pointer_q;
  logic [2:0]       count_q;
  logic [2:0]       count_next;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= push_data;
    end
  end

  assign out_valid = (count_q != 3'd0);
  assign out_data  = entry_q[read_pointer_q];

  always_comb begin
    count_next = count_q;
    if (push & ~pop) begin
      count_next = count_q + 3'd1;
    end else if (pop & ~push) begin
      count_next = count_q - 3'd1;
    end
  end

  assign full_next = (count_next == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      count_q         <= 3'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_next;
    end
  end

endmodule
