// ============================================================================
// packer_tb.sv                Pixel packer items against a column image
// ============================================================================

`timescale 1ns / 1ps

module packer_tb;

  localparam int RAYS_BUILT = 8;
  localparam int RAY_COUNT  = 700;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        fill_valid = 1'b0;
  logic [3:0]  fill_slot = '0;
  logic        fill_last = 1'b0;
  logic        fill_eye = 1'b0;
  logic [10:0] fill_column = '0;
  logic [10:0] fill_horizon_old = '0;
  logic [10:0] fill_horizon_new = '0;
  logic [7:0]  fill_shade = '0;
  logic        pack_stall;
  logic        beat_valid;
  logic [83:0] beat_item;
  logic        beat_pop = 1'b0;
  logic        run_valid;
  logic [35:0] run_item;
  logic        run_pop = 1'b0;
  logic        end_valid;
  logic [83:0] end_item;
  logic        end_pop = 1'b0;

  march_packer #(.RAYS(RAYS_BUILT)) dut (.*);

  // ==========================================================================
  // Rays
  // ==========================================================================

  typedef struct {
    int   old_horizon;
    int   new_horizon;
    int   shade;
    logic last;
  } step_t;

  step_t      steps [$];
  int         ray_first [RAY_COUNT];
  logic [7:0] image [RAY_COUNT][1024];
  int         written [RAY_COUNT][128];
  int         errors = 0;

  function automatic void add_step(int ray, int old_horizon, int new_horizon, logic last);
    step_t step;
    step.old_horizon = old_horizon;
    step.new_horizon = new_horizon;
    step.shade       = 1 + ($urandom % 255);
    step.last        = last;
    steps.push_back(step);
    for (int row = old_horizon; row < new_horizon; row++) begin
      image[ray][row] = 8'(step.shade);
    end
  endfunction

  function automatic void add_ray(int ray, int horizons[$]);
    int previous = 0;
    ray_first[ray] = steps.size();
    for (int row = 0; row < 1024; row++) begin
      image[ray][row] = 8'd0;
    end
    for (int i = 0; i < horizons.size(); i++) begin
      add_step(ray, previous, horizons[i], i == horizons.size() - 1);
      previous = horizons[i];
    end
  endfunction

  function automatic void add_random_ray(int ray);
    int horizons[$];
    int horizon = 0;
    int count = 1 + ($urandom % 40);
    for (int i = 0; i < count && horizon < 1024; i++) begin
      int pick;
    pick = $urandom % 10;
      if (pick < 4) begin
        horizon = horizon;
      end else if (pick < 7) begin
        horizon = horizon + 1 + ($urandom % 7);
      end else if (pick < 8) begin
        horizon = (horizon + 8) & ~7;
      end else if (pick < 9) begin
        horizon = horizon + 8 + ($urandom % 57);
      end else begin
        horizon = horizon + 65 + ($urandom % 336);
      end
      if (horizon > 1024) begin
        horizon = 1024;
      end
      horizons.push_back(horizon);
    end
    add_ray(ray, horizons);
  endfunction

  // ==========================================================================
  // Step issue
  // ==========================================================================

  int   slot_ray [RAYS_BUILT];
  int   slot_step [RAYS_BUILT];
  int   next_ray = 0;
  int   rotation = 0;
  int   issue_percent = 100;
  int   pop_percent = 100;
  int   steps_issued = 0;
  int   stall_cycles = 0;
  logic done_issuing = 1'b0;

  always @(negedge clk) begin
    fill_valid = 1'b0;
    fill_slot  = 4'bxxxx;
    if (rst_n && !pack_stall && ($urandom % 100) < issue_percent) begin
      for (int offset = 1; offset <= RAYS_BUILT; offset++) begin
        int    slot;
        step_t step;
        slot = (rotation + offset) % RAYS_BUILT;
        if (!fill_valid && slot_ray[slot] >= 0) begin
          step             = steps[ray_first[slot_ray[slot]] + slot_step[slot]];
          fill_valid       = 1'b1;
          fill_slot        = 4'(slot);
          fill_eye         = slot_ray[slot][0];
          fill_column      = 11'(slot_ray[slot] >> 1);
          fill_horizon_old = 11'(step.old_horizon);
          fill_horizon_new = 11'(step.new_horizon);
          fill_shade       = 8'(step.shade);
          fill_last        = step.last;
          rotation         = slot;
          steps_issued++;
          slot_step[slot]++;
          if (step.last) begin
            slot_ray[slot]  = (next_ray < RAY_COUNT) ? next_ray : -1;
            slot_step[slot] = 0;
            next_ray++;
          end
        end
      end
    end
    if (rst_n && pack_stall) begin
      stall_cycles++;
    end
  end

  // ==========================================================================
  // Downstream, one item per cycle as the hop takes them
  // ==========================================================================

  int pop_rotation = 0;

  always @(negedge clk) begin
    logic [2:0] valid;
    beat_pop = 1'b0;
    run_pop  = 1'b0;
    end_pop  = 1'b0;
    valid    = {end_valid, run_valid, beat_valid};
    if (($urandom % 100) < pop_percent) begin
      for (int offset = 1; offset <= 3; offset++) begin
        int source;
        source = (pop_rotation + offset) % 3;
        if (!(beat_pop | run_pop | end_pop) && valid[source]) begin
          beat_pop     = (source == 0);
          run_pop      = (source == 1);
          end_pop      = (source == 2);
          pop_rotation = source;
        end
      end
    end
  end

  // ==========================================================================
  // Column images rebuilt from the items
  // ==========================================================================

  function automatic int ray_of(logic [19:0] tag);
    return 2 * int'(tag[18:8]) + int'(tag[19]);
  endfunction

  function automatic void write_group(int ray, int group, logic [63:0] pixels, string kind);
    if (ray >= RAY_COUNT || group > 127) begin
      errors++;
      $display("%s for ray %0d group %0d out of range", kind, ray, group);
      return;
    end
    written[ray][group]++;
    if (written[ray][group] != 1) begin
      errors++;
      $display("%s writes ray %0d group %0d again", kind, ray, group);
    end
    for (int row = 0; row < 8; row++) begin
      if (pixels[8 * row +: 8] !== image[ray][8 * group + row]) begin
        errors++;
        if (errors < 20) begin
          $display("%s ray %0d row %0d: %0d, expected %0d", kind, ray, 8 * group + row, pixels[8 * row +: 8], image[ray][8 * group + row]);
        end
      end
    end
  endfunction

  int beats = 0;
  int runs = 0;
  int ends = 0;

  always @(posedge clk) begin
    if (beat_pop && beat_valid) begin
      write_group(ray_of(beat_item[83:64]), int'(beat_item[71:64]), beat_item[63:0], "beat");
      beats++;
    end
    if (run_pop && run_valid) begin
      int count;
      count = int'(run_item[15:8]);
      if (count < 1 || count > 128) begin
        errors++;
        $display("run count %0d", count);
      end
      for (int group = 0; group < count; group++) begin
        write_group(ray_of(run_item[35:16]), int'(run_item[23:16]) + group, {8{run_item[7:0]}}, "run");
      end
      runs++;
    end
    if (end_pop && end_valid) begin
      int group;
      group = int'(end_item[71:64]);
      if (group < 128) begin
        write_group(ray_of(end_item[83:64]), group, end_item[63:0], "column end");
      end else if (end_item[63:0] !== 64'd0) begin
        errors++;
        $display("column end at group 128 carries pixels");
      end
      for (int above = group + 1; above < 128; above++) begin
        write_group(ray_of(end_item[83:64]), above, 64'd0, "column end");
      end
      ends++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int full_rate_cycles;

  initial begin
    add_ray(0, '{5, 20});
    add_ray(1, '{1024});
    add_ray(2, '{3, 3, 3});
    add_ray(3, '{8, 16, 16, 17});
    add_ray(4, '{0, 0});
    add_ray(5, '{7, 9, 1023, 1024});
    add_ray(6, '{64, 1000, 1000});
    add_ray(7, '{1});
    for (int ray = 8; ray < RAY_COUNT; ray++) begin
      add_random_ray(ray);
    end
    for (int slot = 0; slot < RAYS_BUILT; slot++) begin
      slot_ray[slot]  = slot;
      slot_step[slot] = 0;
    end
    next_ray = RAYS_BUILT;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Unstalled: one step in every cycle
    issue_percent = 100;
    pop_percent   = 100;
    full_rate_cycles = 0;
    while (next_ray < 100) begin
      @(posedge clk);
      full_rate_cycles++;
    end
    $display("%0d steps in %0d cycles with the queues drained", steps_issued, full_rate_cycles);

    // Slow downstream, then random
    pop_percent = 20;
    while (next_ray < 300) begin
      @(posedge clk);
    end
    pop_percent   = 60;
    issue_percent = 70;
    while (next_ray < RAY_COUNT + RAYS_BUILT) begin
      @(posedge clk);
    end
    pop_percent = 100;
    repeat (50) @(posedge clk);

    for (int ray = 0; ray < RAY_COUNT; ray++) begin
      for (int group = 0; group < 128; group++) begin
        if (written[ray][group] != 1) begin
          errors++;
          if (errors < 30) begin
            $display("ray %0d group %0d written %0d times", ray, group, written[ray][group]);
          end
        end
      end
    end
    $display("%0d steps, %0d beats, %0d runs, %0d column ends, %0d stall cycles", steps_issued, beats, runs, ends, stall_cycles);
    if (ends != RAY_COUNT || stall_cycles == 0) begin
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
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
