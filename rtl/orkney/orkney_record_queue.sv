// ============================================================================
// orkney_record_queue.sv      Run record queue, 96 records in flops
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

  // The count covers the write register, the entries and the output pair.
  // The output pair refills whenever it has room, so the entries never hold
  // more than DEPTH - 2 records.
  localparam int ENTRIES = DEPTH - 2;
  localparam int POINTER = $clog2(ENTRIES);
  localparam int COUNT   = $clog2(DEPTH + 1);

  logic [COUNT-1:0]   count_q;
  logic               full_q;
  logic               write_valid_q;
  logic [WIDTH-1:0]   write_data_q;
  logic [POINTER-1:0] write_q;
  logic [WIDTH-1:0]   entries_q [ENTRIES];
  logic [COUNT-1:0]   stored_q;
  logic [COUNT-1:0]   stored_next;
  logic               stored_valid_q;
  logic [ENTRIES-1:0] read_select_q;
  logic               refill;
  logic [WIDTH-1:0]   read_data;
  logic [WIDTH-1:0]   output_q [2];
  logic               output_write_q;
  logic               output_read_q;
  logic [1:0]         output_count_q;

  // ==========================================================================
  // Count and full
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      full_q  <= 1'b0;
    end else if (push & ~pop) begin
      count_q <= count_q + 1'b1;
      full_q  <= count_q == COUNT'(DEPTH - 1);
    end else if (pop & ~push) begin
      count_q <= count_q - 1'b1;
      full_q  <= 1'b0;
    end
  end

  // ==========================================================================
  // Write register and entries
  // ==========================================================================

  // A push is registered before it is written, so the push decision does not
  // reach the enable of every entry in its own cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_q       <= '0;
    end else begin
      write_valid_q <= push;
      if (write_valid_q) begin
        write_q <= (write_q == POINTER'(ENTRIES - 1)) ? '0 : write_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_data_q <= push_data;
    end
  end

  // Entries need no reset, since none is read before it is written
  always_ff @(posedge clk) begin
    if (write_valid_q) begin
      entries_q[write_q] <= write_data_q;
    end
  end

  // ==========================================================================
  // Read select and refill
  // ==========================================================================

  // The refill depends on flops alone, so a pop moves only the output pair.
  // The read side uses a one-hot select, so that no pointer bit drives the
  // select of every entry.
  assign refill      = stored_valid_q & ~output_count_q[1];
  assign stored_next = stored_q + COUNT'(write_valid_q) - COUNT'(refill);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_q       <= '0;
      stored_valid_q <= 1'b0;
      read_select_q  <= ENTRIES'(1);
    end else begin
      stored_q       <= stored_next;
      stored_valid_q <= stored_next != '0;
      if (refill) begin
        read_select_q <= {read_select_q[ENTRIES-2:0], read_select_q[ENTRIES-1]};
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      read_data = read_data | (entries_q[index] & {WIDTH{read_select_q[index]}});
    end
  end

  // ==========================================================================
  // Output pair
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_write_q <= 1'b0;
      output_read_q  <= 1'b0;
      output_count_q <= '0;
    end else begin
      if (refill) begin
        output_write_q <= ~output_write_q;
      end
      if (pop) begin
        output_read_q <= ~output_read_q;
      end
      output_count_q <= output_count_q + {1'b0, refill} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      output_q[output_write_q] <= read_data;
    end
  end

  assign full      = full_q;
  assign out_valid = output_count_q != 2'd0;
  assign out_data  = output_q[output_read_q];

endmodule
