// ============================================================================
// view_tb.sv                  Frame start, frame constants and ray directions
// ============================================================================

module view_tb;

  localparam int CASES = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [95:0] pose_data = '0;
  logic        pose_valid = 1'b0;
  logic        pose_ready;
  logic        ctrl_enable = 1'b0;
  logic        repeat_command = 1'b0;
  logic        lite_ready = 1'b1;
  logic [15:0] focal;
  logic [15:0] inverse_focal;
  logic [15:0] pitch_gain;
  logic [15:0] column_step;
  logic [15:0] eye_offset;
  logic [3:0]  range_start_shift;
  logic [15:0] range_limit;
  logic [10:0] step_limit;
  logic [31:0] shade;
  logic        frame_end = 1'b0;
  logic        frame_start;
  logic        busy;
  logic        pose_held;
  logic        repeat_held;
  logic [11:0] pose_id;
  logic        constants_valid;
  logic        constants_ready;
  logic [3:0]  config_index = '0;
  logic [47:0] config_data;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [31:0] column_x_step;
  logic [31:0] column_y_step;
  logic        descriptor_valid;
  logic [43:0] descriptor;
  logic        descriptor_pop = 1'b0;

  logic [239:0] inputs      [CASES];
  logic [47:0]  beats       [CASES * 10];
  logic [43:0]  descriptors [CASES * 2560];

  logic [31:0]  sweep       [65536];

  int errors = 0;
  int starts = 0;

  always #5 clk = ~clk;

  orkney_view u_view (.*);

  orkney_rays u_rays (
    .clk              (clk),
    .rst_n            (rst_n),
    .load             (constants_ready),
    .cosine           (cosine),
    .sine             (sine),
    .column_x_step    (column_x_step),
    .column_y_step    (column_y_step),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .descriptor_pop   (descriptor_pop)
  );

  always @(posedge clk) begin
    if (frame_start) begin
      starts++;
    end
  end

  // A second CORDIC for the sweep over every yaw
  logic        sweep_start = 1'b0;
  logic [15:0] sweep_yaw   = '0;
  logic [15:0] sweep_cosine;
  logic [15:0] sweep_sine;

  orkney_cordic u_sweep (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (sweep_start),
    .angle  (sweep_yaw),
    .cosine (sweep_cosine),
    .sine   (sweep_sine)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: seen %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic set_registers(input int index);
    focal             = inputs[index][111:96];
    inverse_focal     = inputs[index][127:112];
    pitch_gain        = inputs[index][143:128];
    column_step       = inputs[index][159:144];
    eye_offset        = inputs[index][175:160];
    range_start_shift = inputs[index][179:176];
    range_limit       = inputs[index][195:180];
    step_limit        = inputs[index][206:196];
    shade             = inputs[index][238:207];
  endtask

  task automatic scramble_registers();
    focal             = 16'hA5A5;
    inverse_focal     = 16'h5A5A;
    pitch_gain        = 16'h1111;
    column_step       = 16'h2222;
    eye_offset        = 16'h3333;
    range_start_shift = 4'h7;
    range_limit       = 16'h4444;
    step_limit        = 11'h555;
    shade             = 32'h6666_6666;
  endtask

  task automatic send_pose(input logic [95:0] value);
    @(negedge clk);
    pose_data  = value;
    pose_valid = 1'b1;
    do @(posedge clk); while (!pose_ready);
    @(negedge clk);
    pose_valid = 1'b0;
  endtask

  // Checks the config beats and every descriptor of one frame
  task automatic check_frame(input int index);
    int timeout;
    timeout = 0;
    while (!constants_valid && timeout < 1000) begin
      @(negedge clk);
      timeout++;
    end
    check("constants ready", {63'd0, constants_valid}, 64'd1);
    for (int beat = 0; beat < 10; beat++) begin
      config_index = 4'(beat);
      #1;
      check($sformatf("case %0d config beat %0d", index, beat), {16'd0, config_data}, {16'd0, beats[index * 10 + beat]});
    end
    for (int column = 0; column < 2560; column++) begin
      while (!descriptor_valid) begin
        @(negedge clk);
      end
      check($sformatf("case %0d descriptor %0d", index, column), {20'd0, descriptor}, {20'd0, descriptors[index * 2560 + column]});
      descriptor_pop = ($urandom_range(0, 3) != 0);
      while (!descriptor_pop) begin
        @(negedge clk);
        descriptor_pop = ($urandom_range(0, 3) != 0);
      end
      @(negedge clk);
      descriptor_pop = 1'b0;
    end
    repeat (3) @(negedge clk);
    check("descriptors end", {63'd0, descriptor_valid}, 64'd0);
  endtask

  task automatic end_frame();
    @(negedge clk);
    frame_end = 1'b1;
    @(negedge clk);
    frame_end = 1'b0;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $readmemh("view_inputs.hex", inputs);
    $readmemh("view_beats.hex", beats);
    $readmemh("view_descriptors.hex", descriptors);
    $readmemh("view_cordic.hex", sweep);
    set_registers(0);
    repeat (3) @(negedge clk);
    check("pose_ready in reset", {63'd0, pose_ready}, 64'd0);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check("pose_ready after reset", {63'd0, pose_ready}, 64'd1);

    // A pose is held while the register domain is out of service
    lite_ready  = 1'b0;
    ctrl_enable = 1'b1;
    send_pose(inputs[0][95:0]);
    repeat (20) @(negedge clk);
    check("no start while registers in reset", 64'(starts), 64'd0);
    check("pose held", {62'd0, pose_held, pose_ready}, 64'd2);
    lite_ready = 1'b1;
    @(negedge clk);
    check("start", 64'(starts), 64'd1);

    // Register changes after the copy must not reach the frame
    scramble_registers();
    check_frame(0);
    check("pose id", 64'(pose_id), {52'd0, inputs[0][95:84]});

    // A pose during a frame waits for the frame's end
    set_registers(1);
    send_pose(inputs[1][95:0]);
    repeat (5) @(negedge clk);
    check("pose held during frame", {61'd0, busy, pose_held, pose_ready}, 64'd6);
    end_frame();
    check("next frame", 64'(starts), 64'd2);
    scramble_registers();
    check_frame(1);

    // A repeat command lasts two cycles and is taken once
    set_registers(2);
    @(negedge clk);
    repeat_command = 1'b1;
    repeat (2) @(negedge clk);
    repeat_command = 1'b0;
    repeat (2) @(negedge clk);
    repeat_command = 1'b1;
    repeat (2) @(negedge clk);
    repeat_command = 1'b0;
    check("repeat held", {62'd0, repeat_held, busy}, 64'd3);
    end_frame();
    check("repeat start", {62'd0, repeat_held, busy}, 64'd1);
    check("starts after repeat", 64'(starts), 64'd3);
    scramble_registers();
    end_frame();
    repeat (5) @(negedge clk);
    check("second repeat ignored", 64'(starts), 64'd3);

    // Each remaining case from a new pose
    for (int index = 2; index < CASES; index++) begin
      set_registers(index);
      send_pose(inputs[index][95:0]);
      @(negedge clk);
      check("started", {63'd0, busy}, 64'd1);
      scramble_registers();
      check_frame(index);
      end_frame();
    end

    // Every yaw against the reference
    for (int yaw = 0; yaw < 65536; yaw++) begin
      @(negedge clk);
      sweep_yaw   = 16'(yaw);
      sweep_start = 1'b1;
      @(negedge clk);
      sweep_start = 1'b0;
      repeat (19) @(negedge clk);
      check($sformatf("cosine and sine of yaw %0d", yaw), {32'd0, sweep_cosine, sweep_sine}, {32'd0, sweep[yaw]});
    end

    // Disabled frames wait
    ctrl_enable = 1'b0;
    send_pose(inputs[0][95:0]);
    repeat (10) @(negedge clk);
    check("no start while disabled", {62'd0, busy, pose_held}, 64'd1);

    if (errors == 0) begin
      $display("UNIT PASS view_tb");
    end else begin
      $display("UNIT FAIL view_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL view_tb: timeout");
    $finish;
  end

endmodule
