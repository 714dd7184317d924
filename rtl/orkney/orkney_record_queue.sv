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
  localparam int COUNT   = $clog2(DEPTH + 1);

  logic [COUNT-1:0]   count_q;
  logic               full_q;
  logic               write_valid_q;
  logic [WIDTH-1:0]   write_data_q;
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES:0]   valid_above;
  logic [ENTRIES-1:0] valid_below;
  logic [ENTRIES-1:0] load;
  logic [WIDTH-1:0]   entries_q [ENTRIES];
  logic               refill;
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
  // Write register
  // ==========================================================================

  // A push is registered before it is written, so the push decision does not
  // reach the enable of every entry in its own cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_data_q <= push_data;
    end
  end

  // ==========================================================================
  // Shifting entries
  // ==========================================================================

  // Entry 0 is the oldest record and the valid bits form a thermometer code.
  // A refill moves every entry one place towards entry 0, and the write
  // register fills the first free place after that move. Every entry then
  // reads only its neighbours, so the queue needs no wide read multiplexer
  // and places as a compact column.
  assign refill      = valid_q[0] & ~output_count_q[1];
  assign valid_above = {1'b0, valid_q};
  assign valid_below = {valid_q[ENTRIES-2:0], 1'b1};

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (refill) begin
        load[index] = write_valid_q & valid_q[index] & ~valid_above[index+1];
      end else begin
        load[index] = write_valid_q & ~valid_q[index] & valid_below[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (refill & ~write_valid_q) begin
      valid_q <= valid_above[ENTRIES:1];
    end else if (write_valid_q & ~refill) begin
      valid_q <= valid_q | valid_below;
    end
  end

  // Entries need no reset, since none is read before it is written
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES - 1; index++) begin
      if (load[index]) begin
        entries_q[index] <= write_data_q;
      end else if (refill) begin
        entries_q[index] <= entries_q[index+1];
      end
    end
    if (load[ENTRIES-1]) begin
      entries_q[ENTRIES-1] <= write_data_q;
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
      output_q[output_write_q] <= entries_q[0];
    end
  end

  assign full      = full_q;
  assign out_valid = output_count_q != 2'd0;
  assign out_data  = output_q[output_read_q];

endmodule
