// ============================================================================
// orkney_staging.sv           Post staging FIFO, 512 x 64
// ============================================================================

module orkney_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_pop
);

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [9:0]  write_pointer_q;
  logic [9:0]  read_pointer_q;
  logic        issued_q;
  logic        captured_q;
  logic [2:0]  queue_count;
  logic [2:0]  pending;
  logic        issue;

  // The fetch unit's credits keep the FIFO from overflowing, so only
  // emptiness is tested here.
  assign pending = queue_count + {2'd0, issued_q} + {2'd0, captured_q};
  assign issue   = write_pointer_q != read_pointer_q && pending < 3'd4;

  // A read is issued only when the output queue can take it and the two
  // reads ahead of it, so a stalled consumer never loses a word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      issued_q        <= 1'b0;
      captured_q      <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer_q <= write_pointer_q + 10'd1;
      end
      if (issue) begin
        read_pointer_q <= read_pointer_q + 10'd1;
      end
      issued_q   <= issue;
      captured_q <= issued_q;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [31:0] read_low;
  logic [31:0] read_high;

  sram_2p_512x32 u_low (
    .clk      (clk),
    .a_enable (write_enable),
    .a_write  (write_enable),
    .a_addr   (write_pointer_q[8:0]),
    .a_wdata  (write_data[31:0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .a_rdata  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .b_enable (issue),
    .b_write  (1'b0),
    .b_addr   (read_pointer_q[8:0]),
    .b_wdata  (32'd0),
    .b_rdata  (read_low)
  );

  sram_2p_512x32 u_high (
    .clk      (clk),
    .a_enable (write_enable),
    .a_write  (write_enable),
    .a_addr   (write_pointer_q[8:0]),
    .a_wdata  (write_data[63:32]),
    /* verilator lint_off PINCONNECTEMPTY */
    .a_rdata  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .b_enable (issue),
    .b_write  (1'b0),
    .b_addr   (read_pointer_q[8:0]),
    .b_wdata  (32'd0),
    .b_rdata  (read_high)
  );

  // ==========================================================================
  // Read capture and output queue
  // ==========================================================================

  logic [63:0] capture_q;

  // The read data arrives late in its cycle, so it goes straight into a flop
  always_ff @(posedge clk) begin
    capture_q <= {read_high, read_low};
  end

  orkney_queue #(.WIDTH(64)) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (captured_q),
    .push_data (capture_q),
    .pop       (out_pop),
    .out_valid (out_valid),
    .out_data  (out_data),
    .count     (queue_count)
  );

endmodule
