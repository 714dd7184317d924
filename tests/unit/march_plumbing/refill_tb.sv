// ============================================================================
// refill_tb.sv                Refill decode, bank words and forwarding
// ============================================================================

`timescale 1ns / 1ps

module refill_tb;

  localparam int DESCRIPTORS = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic chain_last = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Design under test, banks and downstream receiver
  // ==========================================================================

  logic        rf_in_valid = 1'b0;
  logic        rf_in_ready;
  logic [1:0]  rf_in_kind = '0;
  logic [63:0] rf_in_data = '0;
  logic        rf_out_valid;
  logic        rf_out_ready;
  logic [1:0]  rf_out_kind;
  logic [63:0] rf_out_data;
  logic [25:0] cfg_x0_eye0;
  logic [25:0] cfg_y0_eye0;
  logic [25:0] cfg_x0_eye1;
  logic [25:0] cfg_y0_eye1;
  logic [19:0] cfg_eye_height;
  logic [11:0] cfg_centre_row;
  logic [15:0] cfg_focal;
  logic [15:0] cfg_inverse_focal;
  logic [35:0] cfg_focal_height;
  logic [23:0] cfg_slope_start;
  logic [3:0]  cfg_range_start_shift;
  logic [15:0] cfg_range_limit;
  logic [10:0] cfg_step_limit;
  logic [7:0]  cfg_shade_base;
  logic [7:0]  cfg_light_x;
  logic [7:0]  cfg_light_y;
  logic [3:0]  cfg_fog_shift;
  logic [3:0]  cfg_clear_shift;
  logic        frame_start;
  logic        post_valid;
  logic [9:0]  post_index;
  logic [63:0] post_data;
  logic        desc_valid;
  logic [43:0] desc_data;
  logic        desc_ready = 1'b0;
  logic        column_launched;
  logic        mark_arrived;

  march_refill dut (.*);

  logic [3:0]   bank_read = '0;
  logic [35:0]  bank_addr = '0;
  logic [127:0] bank_rdata;

  march_banks u_banks (
    .clk        (clk),
    .bank_read  (bank_read),
    .bank_addr  (bank_addr),
    .bank_rdata (bank_rdata),
    .post_valid (post_valid),
    .post_index (post_index),
    .post_data  (post_data)
  );

  logic        next_valid;
  logic [65:0] next_data;
  logic        next_pop;
  logic        next_pop_enable = 1'b0;

  chain_rx #(.WIDTH(66)) u_next (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rf_out_valid),
    .in_data   ({rf_out_kind, rf_out_data}),
    .in_ready  (rf_out_ready),
    .out_valid (next_valid),
    .out_data  (next_data),
    .out_pop   (next_pop)
  );

  assign next_pop = next_valid & next_pop_enable;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [65:0] stream [$];
  logic [15:0] height [64][64];
  int          errors = 0;
  int          send_percent = 100;
  int          pop_percent = 100;
  int          ready_percent = 0;
  int          position = 0;
  logic        ready_seen = 1'b0;

  always @(posedge clk) begin
    ready_seen <= rst_n & rf_in_ready;
    if (ready_seen && position < stream.size() && ($urandom % 100) < send_percent) begin
      rf_in_valid <= 1'b1;
      {rf_in_kind, rf_in_data} <= stream[position];
      position <= position + 1;
    end else begin
      rf_in_valid <= 1'b0;
      rf_in_kind  <= 2'bxx;
      rf_in_data  <= {64{1'bx}};
    end
    next_pop_enable <= ($urandom % 100) < pop_percent;
    desc_ready      <= ($urandom % 100) < ready_percent;
  end

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  logic [63:0] config_beat [10];

  task automatic add_frame(int posts, int descriptors, logic [10:0] step_limit);
    for (int index = 0; index < 10; index++) begin
      config_beat[index] = random64();
      config_beat[index][63:60] = 4'(index);
      if (index == 8) begin
        config_beat[index][30:20] = step_limit;
      end
      stream.push_back({2'd0, config_beat[index]});
    end
    for (int beat = 0; beat < posts; beat++) begin
      logic [63:0] data;
      for (int i = 0; i < 4; i++) begin
        height[beat >> 4][4 * (beat % 16) + i] = 16'($urandom);
        data[16 * i +: 16] = height[beat >> 4][4 * (beat % 16) + i];
      end
      stream.push_back({2'd1, data});
    end
    for (int column = 0; column < descriptors; column++) begin
      stream.push_back({2'd2, random64()});
    end
    stream.push_back({2'd3, random64()});
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int frames_started = 0;
  int marks = 0;
  int launched = 0;
  int taken = 0;
  int forwarded = 0;
  int posts_seen = 0;
  int post_first_cycle = 0;
  int post_last_cycle = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (frame_start) begin
        frames_started++;
        posts_seen = 0;
      end
      if (mark_arrived) begin
        marks++;
      end
      if (column_launched) begin
        launched++;
      end
      if (post_valid) begin
        if (post_index !== 10'(posts_seen)) begin
          errors++;
          $display("post index %0d, expected %0d", post_index, posts_seen);
        end
        posts_seen++;
      end
      if (desc_valid && desc_ready) begin
        taken++;
      end
      if (rf_out_valid && rf_out_kind == 2'd1) begin
        if (post_first_cycle == 0) begin
          post_first_cycle = cycle;
        end
        post_last_cycle = cycle;
      end
      if (next_valid && next_pop) begin
        forwarded++;
        if (next_data[65:64] == 2'd2 && chain_last) begin
          errors++;
          $display("descriptor forwarded by the last partition");
        end
      end
    end
  end

  // Beats leave in stream order less the descriptors taken here, and the
  // descriptors taken are exactly the ones missing, in the same order.
  logic [65:0] forward_log [$];
  logic [43:0] taken_log [$];

  always @(posedge clk) begin
    if (rst_n && next_valid && next_pop) begin
      forward_log.push_back(next_data);
    end
    if (rst_n && desc_valid && desc_ready) begin
      taken_log.push_back(desc_data);
    end
  end

  task automatic check_forward_order();
    int out = 0;
    int skipped = 0;
    for (int i = 0; i < stream.size(); i++) begin
      if (out < forward_log.size() && forward_log[out] === stream[i]) begin
        out++;
      end else if (stream[i][65:64] == 2'd2 && skipped < taken_log.size() && taken_log[skipped] === stream[i][43:0]) begin
        skipped++;
      end else begin
        errors++;
        $display("stream beat %0d (%h) neither forwarded nor taken in order", i, stream[i]);
        break;
      end
    end
    if (out != forward_log.size() || skipped != taken_log.size()) begin
      errors++;
      $display("forwarded %0d, matched %0d; taken %0d, matched %0d", forward_log.size(), out, taken_log.size(), skipped);
    end
  endtask

  task automatic check_config(logic [10:0] step_limit_expected);
    logic [63:0] beat [10];
    beat = config_beat;
    if (cfg_x0_eye0 !== beat[0][25:0] || cfg_y0_eye0 !== beat[1][25:0]
        || cfg_x0_eye1 !== beat[2][25:0] || cfg_y0_eye1 !== beat[3][25:0]
        || cfg_eye_height !== beat[4][19:0] || cfg_centre_row !== beat[4][43:32]
        || cfg_focal !== beat[5][15:0] || cfg_inverse_focal !== beat[5][31:16]
        || cfg_focal_height !== beat[6][35:0] || cfg_slope_start !== beat[7][23:0]
        || cfg_range_start_shift !== beat[8][3:0] || cfg_range_limit !== beat[8][19:4]
        || cfg_step_limit !== step_limit_expected
        || cfg_shade_base !== beat[9][7:0] || cfg_light_x !== beat[9][15:8]
        || cfg_light_y !== beat[9][23:16] || cfg_fog_shift !== beat[9][27:24]
        || cfg_clear_shift !== beat[9][31:28]) begin
      errors++;
      $display("config registers differ (step limit %0d, expected %0d)", cfg_step_limit, step_limit_expected);
    end
  endtask

  task automatic check_banks();
    for (int word = 0; word < 512; word++) begin
      @(negedge clk);
      bank_read = 4'hF;
      bank_addr = {4{9'(word)}};
      @(negedge clk);
      bank_read = 4'h0;
      for (int bank = 0; bank < 4; bank++) begin
        int y;
        int x;
        logic [31:0] expected;
        y = 2 * (word >> 4) + (bank >> 1);
        x = 4 * (word % 16) + (bank % 2);
        expected = {height[y][x + 2], height[y][x]};
        if (bank_rdata[32 * bank +: 32] !== expected) begin
          errors++;
          if (errors < 10) begin
            $display("bank %0d word %0d: %h, expected %h", bank, word, bank_rdata[32 * bank +: 32], expected);
          end
        end
      end
    end
  endtask

  task automatic wait_drained();
    int idle = 0;
    while (idle < 30) begin
      @(posedge clk);
      if (position == stream.size() && !rf_in_valid && !next_valid && !rf_out_valid) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [10:0] limits [5] = '{11'd0, 11'd5, 11'd1024, 11'd1025, 11'd2047};
  logic [10:0] mapped [5] = '{11'd1024, 11'd5, 11'd1024, 11'd1024, 11'd1024};
  int          rate_cycles;

  initial begin
    if ($test$plusargs("chain_last")) begin
      chain_last = 1'b1;
    end
    repeat (4) @(posedge clk);
    if (rf_in_ready !== 1'b0 || rf_out_valid !== 1'b0) begin
      errors++;
      $display("ready or valid high in reset");
    end
    rst_n = 1'b1;

    // One full frame at full rate with no descriptor taken, unless last
    ready_percent = chain_last ? 100 : 0;
    add_frame(1024, DESCRIPTORS, 11'd0);
    wait_drained();
    rate_cycles = post_last_cycle - post_first_cycle + 1;
    $display("1024 posts forwarded in %0d cycles", rate_cycles);
    if (rate_cycles != 1024) begin
      errors++;
    end
    check_config(11'd1024);
    check_banks();

    // The same under random backpressure and random room
    send_percent  = 70;
    pop_percent   = 40;
    ready_percent = 30;
    add_frame(1024, DESCRIPTORS, 11'd5);
    wait_drained();
    check_config(11'd5);
    check_banks();

    // Short frames for the step-limit map and the post count
    for (int frame = 0; frame < 5; frame++) begin
      add_frame(20 + frame, 10, limits[frame]);
      wait_drained();
      check_config(mapped[frame]);
    end

    check_forward_order();
    if (taken == 0 || (!chain_last && taken == 2 * DESCRIPTORS + 50)) begin
      errors++;
      $display("descriptors were not both taken and forwarded");
    end
    if (frames_started != 7 || marks != 7) begin
      errors++;
      $display("%0d frame starts and %0d marks, expected 7", frames_started, marks);
    end
    if (launched != taken) begin
      errors++;
      $display("%0d launch pulses for %0d descriptors taken", launched, taken);
    end
    if (chain_last && taken != 2 * DESCRIPTORS + 50) begin
      errors++;
      $display("last partition took %0d descriptors", taken);
    end
    $display("beats %0d, forwarded %0d, descriptors taken %0d", stream.size(), forwarded, taken);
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
