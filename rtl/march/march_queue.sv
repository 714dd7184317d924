// ============================================================================
// march_queue.sv              Item queue of the pixel packer
// ============================================================================

module march_queue #(
  parameter int WIDTH = 84,
  parameter int DEPTH = 4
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

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;
  logic [POINTER_BITS:0]   count_next;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= push_data;
    end
  end

  assign out_valid = (count_q != '0);
  assign out_data  = entry_q[read_pointer_q];

  always_comb begin
    count_next = count_q;
    if (push & ~pop) begin
      count_next = count_q + 1'b1;
    end else if (pop & ~push) begin
      count_next = count_q - 1'b1;
    end
  end

  assign full_next = (count_next == (POINTER_BITS + 1)'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_next;
    end
  end

endmodule
