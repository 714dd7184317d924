// ============================================================================
// pixel_hop_tb.sv             Pixel hop arbitration and end-token rule
// ============================================================================

`timescale 1ns / 1ps

module pixel_hop_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Design under test, local queues and downstream receiver
  // ==========================================================================

  logic        px_in_valid = 1'b0;
  logic        px_in_ready;
  logic [1:0]  px_in_kind = '0;
  logic [19:0] px_in_tag = '0;
  logic [63:0] px_in_data = '0;
  logic        px_out_valid;
  logic        px_out_ready;
  logic [1:0]  px_out_kind;
  logic [19:0] px_out_tag;
  logic [63:0] px_out_data;
  logic        beat_valid;
  logic [83:0] beat_item;
  logic        beat_pop;
  logic        run_valid;
  logic [35:0] run_item;
  logic        run_pop;
  logic        end_valid;
  logic [83:0] end_item;
  logic        end_pop;
  logic        fill_valid = 1'b0;
  logic        column_launched = 1'b0;
  logic        mark_arrived = 1'b0;

  march_pixel_hop dut (.*);

  logic        beat_push = 1'b0;
  logic [83:0] beat_push_item = '0;
  logic        run_push = 1'b0;
  logic [35:0] run_push_item = '0;
  logic        end_push = 1'b0;
  logic [83:0] end_push_item = '0;
  logic        beat_full_next;
  logic        run_full_next;
  logic        end_full_next;

  march_queue #(.WIDTH(84)) u_beat_queue (
    .clk (clk), .rst_n (rst_n), .push (beat_push), .push_data (beat_push_item), .pop (beat_pop),
    .out_valid (beat_valid), .out_data (beat_item), .full_next (beat_full_next)
  );

  march_queue #(.WIDTH(36)) u_run_queue (
    .clk (clk), .rst_n (rst_n), .push (run_push), .push_data (run_push_item), .pop (run_pop),
    .out_valid (run_valid), .out_data (run_item), .full_next (run_full_next)
  );

  march_queue #(.WIDTH(84)) u_end_queue (
    .clk (clk), .rst_n (rst_n), .push (end_push), .push_data (end_push_item), .pop (end_pop),
    .out_valid (end_valid), .out_data (end_item), .full_next (end_full_next)
  );

  logic        next_valid;
  logic [85:0] next_data;
  logic        next_pop;
  logic        next_pop_enable = 1'b0;

  chain_rx #(.WIDTH(86)) u_next (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (px_out_valid),
    .in_data   ({px_out_kind, px_out_tag, px_out_data}),
    .in_ready  (px_out_ready),
    .out_valid (next_valid),
    .out_data  (next_data),
    .out_pop   (next_pop)
  );

  assign next_pop = next_valid & next_pop_enable;

  // ==========================================================================
  // Sources
  // ==========================================================================

  // The tag's two low bits name the source, and its other bits count items
  localparam int UPSTREAM = 0;
  localparam int BEAT     = 1;
  localparam int RUN      = 2;
  localparam int END      = 3;

  logic [85:0] upstream_stream [$];
  int          upstream_position = 0;
  logic        ready_seen = 1'b0;
  int          upstream_percent = 100;
  int          local_percent = 100;
  int          pop_percent = 100;
  logic        local_enable = 1'b0;
  int          pushed [4] = '{0, 0, 0, 0};
  int          held [4] = '{0, 0, 0, 0};
  int          errors = 0;

  always @(posedge clk) begin
    ready_seen <= rst_n & px_in_ready;
    if (ready_seen && upstream_position < upstream_stream.size() && ($urandom % 100) < upstream_percent) begin
      px_in_valid <= 1'b1;
      {px_in_kind, px_in_tag, px_in_data} <= upstream_stream[upstream_position];
      upstream_position <= upstream_position + 1;
    end else begin
      px_in_valid <= 1'b0;
    end
    next_pop_enable <= ($urandom % 100) < pop_percent;
  end

  function automatic logic [85:0] upstream_item(int index);
    return {2'(index % 3), 18'(index), 2'(UPSTREAM), 32'(index), 32'(index * 7)};
  endfunction

  // Local items are pushed whenever their queue has room
  // Only while enabled, so that the token phases can push by hand
  always @(negedge clk) begin
    if (local_enable && rst_n) begin
      beat_push = 1'b0;
      run_push  = 1'b0;
      end_push  = 1'b0;
      if (held[BEAT] - (beat_pop ? 1 : 0) < 4 && ($urandom % 100) < local_percent) begin
        beat_push      = 1'b1;
        beat_push_item = {18'(pushed[BEAT]), 2'(BEAT), 32'(pushed[BEAT]), $urandom};
      end
      if (held[RUN] - (run_pop ? 1 : 0) < 4 && ($urandom % 100) < local_percent) begin
        run_push      = 1'b1;
        run_push_item = {18'(pushed[RUN]), 2'(RUN), 16'($urandom)};
      end
      if (held[END] - (end_pop ? 1 : 0) < 4 && ($urandom % 100) < local_percent) begin
        end_push      = 1'b1;
        end_push_item = {18'(pushed[END]), 2'(END), 32'(pushed[END]), $urandom};
      end
    end
  end

  always @(posedge clk) begin
    held[BEAT] <= held[BEAT] + (beat_push ? 1 : 0) - (beat_pop ? 1 : 0);
    held[RUN]  <= held[RUN] + (run_push ? 1 : 0) - (run_pop ? 1 : 0);
    held[END]  <= held[END] + (end_push ? 1 : 0) - (end_pop ? 1 : 0);
    pushed[BEAT] <= pushed[BEAT] + (beat_push ? 1 : 0);
    pushed[RUN]  <= pushed[RUN] + (run_push ? 1 : 0);
    pushed[END]  <= pushed[END] + (end_push ? 1 : 0);
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int   received [4] = '{0, 0, 0, 0};
  int   last_source = -1;
  int   rotation_breaks = 0;
  int   last_local      = 3;

  // Upstream goes first, and the local queues rotate among themselves
  function automatic int expected_next(logic upstream_waiting, int local_last);
    if (upstream_waiting) begin
      return 0;
    end
    return (local_last % 3) + 1;
  endfunction
  logic upstream_waiting = 1'b0;
  logic check_rotation = 1'b0;
  int   tokens_out = 0;
  logic [63:0] token_data;
  logic [85:0] items_out [$];

  always @(posedge clk) begin
    if (rst_n && px_out_valid) begin
      int source;
      int index;
      logic [85:0] item;
      item = {px_out_kind, px_out_tag, px_out_data};
      items_out.push_back(item);
      source = int'(px_out_tag[1:0]);
      index  = int'(px_out_tag[19:2]);
      if (px_out_kind == 2'd3) begin
        tokens_out++;
        token_data = px_out_data;
      end else begin
        if (source == UPSTREAM) begin
          if (item !== upstream_item(index) || index != received[UPSTREAM]) begin
            errors++;
            $display("upstream item %0d out of order or changed", index);
          end
        end else begin
          if (index != received[source]) begin
            errors++;
            $display("source %0d item %0d, expected %0d", source, index, received[source]);
          end
          if (px_out_kind != 2'(source - 1)) begin
            errors++;
            $display("source %0d sent with kind %0d", source, px_out_kind);
          end
          if (source == RUN && px_out_data[63:16] != 48'd0) begin
            errors++;
          end
        end
        received[source]++;
        if (check_rotation && last_source >= 0 && source != expected_next(upstream_waiting, last_local)) begin
          rotation_breaks++;
        end
        last_source = source;
        if (source != 0) begin
          last_local = source;
        end
      end
    end
    upstream_waiting = dut.upstream_request;
  end

  // ==========================================================================
  // Token phases
  // ==========================================================================

  task automatic pulse(ref logic signal, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  task automatic push_end(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      end_push      = 1'b1;
      end_push_item = {18'(pushed[END]), 2'(END), 64'd0};
      @(negedge clk);
      end_push = 1'b0;
    end
  endtask

  task automatic expect_no_token(int cycles, string reason);
    int tokens_before = tokens_out;
    repeat (cycles) @(posedge clk);
    if (tokens_out != tokens_before) begin
      errors++;
      $display("token left %s", reason);
    end
  endtask

  task automatic send_token(logic [63:0] data);
    upstream_stream.push_back({2'd3, 20'd0, data});
  endtask

  task automatic wait_token(int count);
    int cycles = 0;
    while (tokens_out < count && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    if (tokens_out < count) begin
      errors++;
      $display("token %0d never left", count);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int token_position;
  int last_end_position;
  int local_before;
  int upstream_before;

  initial begin
    repeat (3) @(posedge clk);
    if (px_in_ready !== 1'b0 || px_out_valid !== 1'b0) begin
      errors++;
    end
    rst_n = 1'b1;

    // Upstream first and the local queues in rotation, with every local
    // queue requesting and upstream in gaps
    for (int i = 0; i < 3000; i++) begin
      upstream_stream.push_back(upstream_item(i));
    end
    upstream_percent = 50;
    local_enable     = 1'b1;
    repeat (20) @(posedge clk);
    check_rotation = 1'b1;
    local_before   = received[BEAT] + received[RUN] + received[END];
    upstream_before = received[UPSTREAM];
    repeat (400) @(posedge clk);
    check_rotation = 1'b0;
    $display("rotation breaks with all local queues requesting: %0d, items upstream %0d, local %0d", rotation_breaks,
             received[UPSTREAM] - upstream_before, received[BEAT] + received[RUN] + received[END] - local_before);
    if (rotation_breaks != 0 || received[UPSTREAM] == upstream_before
        || received[BEAT] + received[RUN] + received[END] == local_before) begin
      errors++;
    end

    // Random backpressure and random sources
    upstream_percent = 60;
    local_percent    = 40;
    pop_percent      = 30;
    repeat (3000) @(posedge clk);
    pop_percent = 80;
    wait (upstream_position == upstream_stream.size());
    local_enable = 1'b0;
    @(negedge clk);
    beat_push   = 1'b0;
    run_push    = 1'b0;
    end_push    = 1'b0;
    pop_percent = 100;
    repeat (50) @(posedge clk);
    if (received[UPSTREAM] != 3000 || received[BEAT] != pushed[BEAT] || received[RUN] != pushed[RUN] || received[END] != pushed[END]) begin
      errors++;
      $display("received %0d %0d %0d %0d of %0d %0d %0d %0d", received[0], received[1], received[2], received[3], 3000, pushed[1], pushed[2], pushed[3]);
    end
    $display("items: upstream %0d, beats %0d, runs %0d, column ends %0d", received[0], received[1], received[2], received[3]);

    // The column-end records above had no launches, so matching launches
    // bring the count of open columns back to zero.
    pulse(column_launched, received[END]);

    // Token waits for the mark and for its columns
    pulse(column_launched, 5);
    pulse(fill_valid, 37);
    send_token(64'hABCD_0000_0000_03E8);
    expect_no_token(50, "before the mark");
    pulse(mark_arrived, 1);
    expect_no_token(30, "with five columns open");
    pop_percent = 30;
    push_end(4);
    expect_no_token(60, "with one column open");
    // Three beats wait beside the last column-end record, so at least two of
    // them are still queued when that record leaves.
    pop_percent = 0;
    repeat (20) @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      beat_push      = 1'b1;
      beat_push_item = {18'(pushed[BEAT]), 2'(BEAT), 64'd0};
      end_push       = (i == 2);
      end_push_item  = {18'(pushed[END]), 2'(END), 64'd0};
    end
    @(negedge clk);
    beat_push   = 1'b0;
    end_push    = 1'b0;
    pop_percent = 100;
    wait_token(1);
    repeat (30) @(posedge clk);
    token_position    = -1;
    last_end_position = -1;
    foreach (items_out[i]) begin
      if (items_out[i][85:84] == 2'd3) begin
        token_position = i;
      end else begin
        last_end_position = i;
      end
    end
    if (token_position < last_end_position) begin
      errors++;
      $display("token passed a local item");
    end
    if (token_data !== 64'hABCD_0000_0000_03E8 + 64'd37) begin
      errors++;
      $display("token data %h", token_data);
    end

    // The next frame counts from zero and again waits for its mark
    pop_percent = 100;
    pulse(fill_valid, 3);
    send_token(64'd5);
    expect_no_token(40, "of the second frame before its mark");
    pulse(mark_arrived, 1);
    wait_token(2);
    if (token_data !== 64'd8) begin
      errors++;
      $display("second token data %h", token_data);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
