// ============================================================================
// fetch_tb.sv                 Terrain fetch, 4 KB split, credits and RLAST
// ============================================================================

module fetch_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frame_start = 1'b0;
  logic [27:0]  terrain_base = '0;
  logic [11:0]  terrain_pitch = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         write_enable;
  logic [63:0]  write_data;
  logic         credit_return;
  logic         axi_error;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_pop = 1'b0;

  int errors = 0;

  always #5 clk = ~clk;

  orkney_fetch u_fetch (.*);

  orkney_staging u_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable),
    .write_data   (write_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_pop      (out_pop)
  );

  assign credit_return = out_pop;

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: seen %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // Store contents: each 16-bit post is a hash of its byte address
  function automatic logic [15:0] post_at(input logic [31:0] address);
    logic [31:0] mixed;
    mixed = address * 32'h9E37_79B1;
    post_at = mixed[31:16] ^ mixed[15:0];
  endfunction

  // ==========================================================================
  // AXI4 store
  // ==========================================================================

  int          arready_percent = 50;
  int          rvalid_percent  = 50;
  int          error_percent   = 0;
  bit          bad_last        = 1'b0;
  logic [31:0] burst_address [$];
  int          burst_beats   [$];
  int          error_beats     = 0;
  int          error_cycles    = 0;
  int          last_faults     = 0;
  logic        previous_rready = 1'b0;
  logic        previous_arvalid = 1'b0;
  logic [39:0] previous_request = '0;

  // Address channel and its protocol checks
  always @(posedge clk) begin
    if (m_axi_arvalid && m_axi_arready) begin
      if (m_axi_araddr[3:0] != 4'd0 || m_axi_arlen > 8'd7) begin
        $display("ERROR burst %h length %0d", m_axi_araddr, m_axi_arlen);
        errors++;
      end
      if (m_axi_araddr[31:12] != 20'(({12'd0, m_axi_araddr} + 44'(m_axi_arlen) * 16 + 15) >> 12)) begin
        $display("ERROR burst %h length %0d crosses 4 KB", m_axi_araddr, m_axi_arlen);
        errors++;
      end
      burst_address.push_back(m_axi_araddr);
      burst_beats.push_back(int'(m_axi_arlen) + 1);
    end
    if (previous_arvalid && {m_axi_arvalid, m_axi_arlen, m_axi_araddr} != {1'b1, previous_request}) begin
      $display("ERROR address channel changed before its handshake");
      errors++;
    end
    previous_arvalid <= m_axi_arvalid & ~m_axi_arready;
    previous_request <= {m_axi_arlen, m_axi_araddr};
    if (previous_rready && m_axi_rready) begin
      $display("ERROR rready high in two cycles running");
      errors++;
    end
    previous_rready <= m_axi_rready;
    if (axi_error) begin
      error_cycles++;
    end
    #1;
    m_axi_arready = rst_n && $urandom_range(0, 99) < arready_percent;
  end

  // Read data, in order, with random gaps, error responses and one bad RLAST
  initial begin
    logic [31:0] address;
    int          beats;
    forever begin
      @(posedge clk);
      #1;
      if (burst_address.size() != 0) begin
        address = burst_address.pop_front();
        beats   = burst_beats.pop_front();
        for (int beat = 0; beat < beats; beat++) begin
          while ($urandom_range(0, 99) >= rvalid_percent) begin
            @(posedge clk);
            #1;
          end
          m_axi_rvalid = 1'b1;
          for (int post = 0; post < 8; post++) begin
            m_axi_rdata[16 * post +: 16] = post_at(address + 32'(16 * beat + 2 * post));
          end
          m_axi_rresp = ($urandom_range(0, 99) < error_percent) ? 2'b10 : 2'b00;
          m_axi_rlast = beat == beats - 1;
          if (bad_last && beats > 1 && beat == 0) begin
            m_axi_rlast = 1'b1;
            bad_last    = 1'b0;
            last_faults++;
          end
          do @(posedge clk); while (!m_axi_rready);
          if (m_axi_rresp != 2'b00) begin
            error_beats++;
          end
          #1;
          m_axi_rvalid = 1'b0;
          m_axi_rlast  = 1'b0;
          m_axi_rresp  = 2'b00;
        end
      end
    end
  end

  // ==========================================================================
  // Consumer
  // ==========================================================================

  int pop_percent = 100;
  int occupancy   = 0;
  int peak        = 0;

  always @(posedge clk) begin
    occupancy = occupancy + int'(write_enable) - int'(out_pop);
    if (occupancy > peak) begin
      peak = occupancy;
    end
    if (occupancy > 516) begin
      $display("ERROR staging overflow, %0d words", occupancy);
      errors++;
    end
  end

  task automatic run_frame(input logic [31:0] base, input logic [15:0] pitch, input int expect_splits);
    int splits;
    @(negedge clk);
    terrain_base  = base[31:4];
    terrain_pitch = pitch[15:4];
    frame_start   = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    splits = 0;
    for (int word = 0; word < 1024; word++) begin
      logic [31:0] address;
      logic [63:0] expected;
      address = base + 32'(word / 16) * 32'(pitch) + 32'(8 * (word % 16));
      for (int post = 0; post < 4; post++) begin
        expected[16 * post +: 16] = post_at(address + 32'(2 * post));
      end
      while (!(out_valid && $urandom_range(0, 99) < pop_percent)) begin
        @(negedge clk);
      end
      check($sformatf("word %0d", word), out_data, expected);
      out_pop = 1'b1;
      @(negedge clk);
      out_pop = 1'b0;
    end
    repeat (20) @(negedge clk);
    check("no stray words", {63'd0, out_valid}, 64'd0);
    check("credits returned", 64'(u_fetch.credits_q), 64'd512);
    check("no burst outstanding", 64'(u_fetch.outstanding), 64'd0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int bursts;

  always @(posedge clk) begin
    if (m_axi_arvalid && m_axi_arready) begin
      bursts++;
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    check("no requests in reset", {62'd0, m_axi_arvalid, m_axi_rready}, 64'd0);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Aligned rows, fast store, fast consumer
    arready_percent = 100;
    rvalid_percent  = 100;
    bursts          = 0;
    run_frame(32'h0000_0000, 16'h2000, 0);
    check("one burst per row", 64'(bursts), 64'd64);

    // Every row crosses a 4 KB boundary, slow consumer fills the FIFO
    arready_percent = 40;
    rvalid_percent  = 70;
    pop_percent     = 5;
    bursts          = 0;
    peak            = 0;
    run_frame(32'h0012_3FC0, 16'h2000, 64);
    check("split bursts", 64'(bursts), 64'd128);
    check("credits fill the staging FIFO", 64'(peak >= 500), 64'd1);

    // Rows at varying page offsets with error responses and a short RLAST
    pop_percent   = 60;
    error_percent = 10;
    error_beats   = 0;
    error_cycles  = 0;
    bursts        = 0;
    run_frame(32'hFFFF_0F90, 16'h1010, 0);
    check("error events held two cycles", 64'(error_cycles), 64'(2 * error_beats));
    check("some errors", 64'(error_beats > 0), 64'd1);
    error_percent = 0;
    error_cycles  = 0;
    bad_last      = 1'b1;
    run_frame(32'h0000_0400, 16'h0080, 0);
    check("RLAST fault seen", 64'(last_faults), 64'd1);
    check("RLAST fault flagged", 64'(error_cycles >= 2), 64'd1);

    if (errors == 0) begin
      $display("UNIT PASS fetch_tb");
    end else begin
      $display("UNIT FAIL fetch_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL fetch_tb: timeout");
    $finish;
  end

endmodule
