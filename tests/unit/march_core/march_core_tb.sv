// ============================================================================
// march_core_tb.sv            Unit bench of the march compute core
// ============================================================================

`timescale 1ns / 1ps

module march_core_tb #(
  parameter int RAYS = 8
);

  localparam int CONFIG_WORDS = 20;
  localparam int MAX_FRAMES   = 4;
  localparam int MAX_RAYS     = 4096;
  localparam int WATCHDOG     = 2000000;

  logic         clk;
  logic         rst_n;
  logic [25:0]  cfg_x0_eye0;
  logic [25:0]  cfg_y0_eye0;
  logic [25:0]  cfg_x0_eye1;
  logic [25:0]  cfg_y0_eye1;
  logic [19:0]  cfg_eye_height;
  logic [11:0]  cfg_centre_row;
  logic [15:0]  cfg_focal;
  logic [15:0]  cfg_inverse_focal;
  logic [35:0]  cfg_focal_height;
  logic [23:0]  cfg_slope_start;
  logic [3:0]   cfg_range_start_shift;
  logic [15:0]  cfg_range_limit;
  logic [10:0]  cfg_step_limit;
  logic [7:0]   cfg_shade_base;
  logic [7:0]   cfg_light_x;
  logic [7:0]   cfg_light_y;
  logic [3:0]   cfg_fog_shift;
  logic [3:0]   cfg_clear_shift;
  logic         frame_start;
  logic         post_valid;
  logic [9:0]   post_index;
  logic [63:0]  post_data;
  logic         desc_valid;
  logic [43:0]  desc_data;
  logic         desc_ready;
  logic [3:0]   bank_read;
  logic [35:0]  bank_addr;
  logic [127:0] bank_rdata;
  logic         fill_valid;
  logic [3:0]   fill_slot;
  logic         fill_first;
  logic         fill_last;
  logic         fill_eye;
  logic [10:0]  fill_column;
  logic [10:0]  fill_horizon_old;
  logic [10:0]  fill_horizon_new;
  logic [7:0]   fill_shade;
  logic         pack_stall;
  logic         map_ready;

  logic [63:0]  config_word [MAX_FRAMES * CONFIG_WORDS];
  logic [63:0]  post_word   [MAX_FRAMES * 1024];
  logic [43:0]  descriptor  [MAX_FRAMES * MAX_RAYS];
  logic [31:0]  bank        [4][512];

  string        case_directory;
  string        log_name;
  integer       log_file;
  integer       frames;
  integer       stall_percent;
  integer       gap_percent;
  integer       seed;
  integer       cycle;
  integer       rays_done;
  integer       fills;
  integer       errors;
  integer       descriptor_base;

  // ==========================================================================
  // Device
  // ==========================================================================

  march_core #(
    .RAYS (RAYS)
  ) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_x0_eye0           (cfg_x0_eye0),
    .cfg_y0_eye0           (cfg_y0_eye0),
    .cfg_x0_eye1           (cfg_x0_eye1),
    .cfg_y0_eye1           (cfg_y0_eye1),
    .cfg_eye_height        (cfg_eye_height),
    .cfg_centre_row        (cfg_centre_row),
    .cfg_focal             (cfg_focal),
    .cfg_inverse_focal     (cfg_inverse_focal),
    .cfg_focal_height      (cfg_focal_height),
    .cfg_slope_start       (cfg_slope_start),
    .cfg_range_start_shift (cfg_range_start_shift),
    .cfg_range_limit       (cfg_range_limit),
    .cfg_step_limit        (cfg_step_limit),
    .cfg_shade_base        (cfg_shade_base),
    .cfg_light_x           (cfg_light_x),
    .cfg_light_y           (cfg_light_y),
    .cfg_fog_shift         (cfg_fog_shift),
    .cfg_clear_shift       (cfg_clear_shift),
    .frame_start           (frame_start),
    .post_valid            (post_valid),
    .post_index            (post_index),
    .post_data             (post_data),
    .desc_valid            (desc_valid),
    .desc_data             (desc_data),
    .desc_ready            (desc_ready),
    .bank_read             (bank_read),
    .bank_addr             (bank_addr),
    .bank_rdata            (bank_rdata),
    .fill_valid            (fill_valid),
    .fill_slot             (fill_slot),
    .fill_first            (fill_first),
    .fill_last             (fill_last),
    .fill_eye              (fill_eye),
    .fill_column           (fill_column),
    .fill_horizon_old      (fill_horizon_old),
    .fill_horizon_new      (fill_horizon_new),
    .fill_shade            (fill_shade),
    .pack_stall            (pack_stall),
    .map_ready             (map_ready)
  );

  // ==========================================================================
  // Clock, banks and stall
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Port A reads one cycle after the address is sampled, as the SRAM does
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_read[b]) begin
        bank_rdata[32 * b +: 32] <= bank[b][bank_addr[9 * b +: 9]];
      end
    end
  end

  // The packer's stall is a flop output
  always @(posedge clk) begin
    pack_stall <= rst_n && (($urandom % 100) < stall_percent);
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fill_valid) begin
      fills = fills + 1;
      if (pack_stall) begin
        $display("ERROR cycle %0d: fill_valid in a frozen cycle", cycle);
        errors = errors + 1;
      end
      if (!map_ready) begin
        $display("ERROR cycle %0d: fill before map_ready", cycle);
        errors = errors + 1;
      end
      $fdisplay(log_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d",
                cycle, fill_eye, fill_column, fill_first, fill_last,
                fill_horizon_old, fill_horizon_new, fill_shade, fill_slot);
      if (fill_last) begin
        rays_done = rays_done + 1;
      end
    end
  end

  // ==========================================================================
  // Frame driver
  // ==========================================================================

  task automatic apply_config(input integer frame);
    integer base;
    base                  = frame * CONFIG_WORDS;
    cfg_x0_eye0           = config_word[base + 0][25:0];
    cfg_y0_eye0           = config_word[base + 1][25:0];
    cfg_x0_eye1           = config_word[base + 2][25:0];
    cfg_y0_eye1           = config_word[base + 3][25:0];
    cfg_eye_height        = config_word[base + 4][19:0];
    cfg_centre_row        = config_word[base + 5][11:0];
    cfg_focal             = config_word[base + 6][15:0];
    cfg_inverse_focal     = config_word[base + 7][15:0];
    cfg_focal_height      = config_word[base + 8][35:0];
    cfg_slope_start       = config_word[base + 9][23:0];
    cfg_range_start_shift = config_word[base + 10][3:0];
    cfg_range_limit       = config_word[base + 11][15:0];
    cfg_step_limit        = config_word[base + 12][10:0];
    cfg_shade_base        = config_word[base + 13][7:0];
    cfg_light_x           = config_word[base + 14][7:0];
    cfg_light_y           = config_word[base + 15][7:0];
    cfg_fog_shift         = config_word[base + 16][3:0];
    cfg_clear_shift       = config_word[base + 17][3:0];
  endtask

  task automatic write_banks(input integer index, input logic [63:0] data);
    logic [5:0] x;
    logic [5:0] y;
    logic [8:0] word;
    x    = 6'(4 * (index % 16));
    y    = 6'(index / 16);
    word = {y[5:1], x[5:2]};
    bank[2 * y[0]][word]     = {data[47:32], data[15:0]};
    bank[2 * y[0] + 1][word] = {data[63:48], data[31:16]};
  endtask

  task automatic run_frame(input integer frame);
    integer count;
    integer sent;
    integer target;
    count  = integer'(config_word[frame * CONFIG_WORDS + 18]);
    target = rays_done + count;
    apply_config(frame);

    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;

    for (int n = 0; n < 1024; n++) begin
      while (($urandom % 100) < gap_percent) begin
        @(negedge clk);
      end
      post_valid = 1'b1;
      post_index = 10'(n);
      post_data  = post_word[frame * 1024 + n];
      write_banks(n, post_data);
      @(negedge clk);
      post_valid = 1'b0;
    end

    // Descriptors are offered before the map is ready, so the queue fills
    sent = 0;
    while (sent < count) begin
      desc_valid = (($urandom % 100) >= gap_percent);
      desc_data  = descriptor[descriptor_base + sent];
      @(posedge clk);
      if (desc_valid && desc_ready) begin
        sent = sent + 1;
      end
      @(negedge clk);
    end
    desc_valid = 1'b0;
    descriptor_base = descriptor_base + count;

    while (rays_done < target) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("case=%s", case_directory)) begin
      $display("BENCH FAIL: no +case directory");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = {case_directory, "/fill.log"};
    end
    if (!$value$plusargs("frames=%d", frames)) frames = 1;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    $readmemh({case_directory, "/config.hex"}, config_word);
    $readmemh({case_directory, "/posts.hex"}, post_word);
    $readmemh({case_directory, "/descriptors.hex"}, descriptor);
    log_file = $fopen(log_name, "w");

    cycle           = 0;
    rays_done       = 0;
    fills           = 0;
    errors          = 0;
    descriptor_base = 0;
    rst_n           = 1'b0;
    frame_start     = 1'b0;
    post_valid      = 1'b0;
    post_index      = 10'd0;
    post_data       = 64'd0;
    desc_valid      = 1'b0;
    desc_data       = 44'd0;
    apply_config(0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      run_frame(frame);
    end

    $fclose(log_file);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE fills %0d", fills);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(10 * WATCHDOG);
    $display("BENCH FAIL: watchdog, %0d rays done", rays_done);
    $finish;
  end

endmodule
