// ============================================================================
// chain_rx_tb.sv              Chain receiver, loss, order, bound and rate
// ============================================================================

`timescale 1ns / 1ps

module chain_rx_tb;

  localparam int BEATS = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [65:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic [65:0] out_data;
  logic        out_pop;

  chain_rx #(.WIDTH(66)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_pop   (out_pop)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Sender and consumer
  // ==========================================================================

  int   sent = 0;
  int   received = 0;
  int   errors = 0;
  int   max_held = 0;
  int   send_percent = 100;
  int   pop_percent = 100;
  logic ready_seen = 1'b0;
  logic pop_enable = 1'b0;

  function automatic logic [65:0] pattern(int index);
    return {index[1:0], 32'(index * 32'h9E3779B1), 32'(index)};
  endfunction

  always @(posedge clk) begin
    ready_seen <= rst_n & in_ready;
    if (ready_seen && sent < BEATS && ($urandom % 100) < send_percent) begin
      in_valid <= 1'b1;
      in_data  <= pattern(sent);
      sent     <= sent + 1;
    end else begin
      in_valid <= 1'b0;
      in_data  <= {66{1'bx}};
    end
    pop_enable <= ($urandom % 100) < pop_percent;
  end

  assign out_pop = out_valid & pop_enable;

  always @(posedge clk) begin
    if (rst_n && in_ready !== 1'b0 && in_ready !== 1'b1) begin
      errors++;
    end
    if (out_valid && out_pop) begin
      if (out_data !== pattern(received)) begin
        errors++;
        $display("beat %0d: got %h, expected %h", received, out_data, pattern(received));
      end
      received++;
    end
  end

  // Beats written but not yet popped, counted at the edge
  int held;
  always @(negedge clk) begin
    held = sent - (in_valid ? 1 : 0) - received;
    if (held > max_held) begin
      max_held = held;
    end
    if (held > 4) begin
      errors++;
      $display("%0d beats held at %0t", held, $time);
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_phase(int send, int pop, int beats);
    int start_time;
    int limit;
    send_percent = send;
    pop_percent  = pop;
    limit        = sent + beats;
    start_time   = $time;
    while (received < limit) begin
      @(posedge clk);
      if ($time - start_time > 200 * beats) begin
        errors++;
        $display("phase %0d/%0d stalled at %0d of %0d", send, pop, received, limit);
        break;
      end
    end
  endtask

  int rate_cycles;

  initial begin
    if (in_ready !== 1'b0) begin
      errors++;
    end
    repeat (3) @(posedge clk);
    if (in_ready !== 1'b0) begin
      errors++;
      $display("ready high in reset");
    end
    rst_n = 1'b1;

    // Full rate: the hop must move one beat per cycle
    send_percent = 100;
    pop_percent  = 100;
    wait (received == 1);
    rate_cycles = 0;
    while (received < 1001) begin
      @(posedge clk);
      rate_cycles++;
    end
    $display("1000 beats in %0d cycles", rate_cycles);
    if (rate_cycles > 1002) begin
      errors++;
    end

    run_phase(100, 30, 1000);
    run_phase(50, 50, 500);
    run_phase(100, 5, 200);
    run_phase(100, 100, 200);
    send_percent = 100;
    pop_percent  = 100;
    wait (sent == BEATS);
    repeat (20) @(posedge clk);

    $display("sent %0d, received %0d, most held %0d", sent, received, max_held);
    if (received != BEATS || max_held != 4) begin
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
