// ============================================================================
// pixels_tb.sv                Pixel output, record expansion and pix_tlast
// ============================================================================

module pixels_tb;

  localparam int BEATS = 327680;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        march_start = 1'b0;
  logic        lite_edge = 1'b0;
  logic        px_valid = 1'b0;
  logic [1:0]  px_kind = '0;
  logic [19:0] px_tag = '0;
  logic [63:0] px_data = '0;
  logic        px_ready;
  logic        pix_tvalid;
  logic        pix_tready = 1'b0;
  logic [63:0] pix_tdata;
  logic [18:0] pix_tuser;
  logic        pix_tlast;
  logic        frame_end;
  logic        frame_done;
  logic [31:0] step_count;
  logic [31:0] march_cycles;

  int errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    lite_edge <= ~lite_edge;
  end

  orkney_pixels u_pixels (
    .clk           (clk),
    .rst_n         (rst_n),
    .march_start   (march_start),
    .lite_edge     (lite_edge),
    .px_valid      (px_valid),
    .px_kind       (px_kind),
    .px_tag        (px_tag),
    .px_data       (px_data),
    .px_ready      (px_ready),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tdata     (pix_tdata),
    .pix_tuser     (pix_tuser),
    .pix_tlast     (pix_tlast),
    .frame_end     (frame_end),
    .frame_done    (frame_done),
    .step_count    (step_count),
    .march_cycles  (march_cycles)
  );

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: seen %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Frame generation
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  kind;
    logic [19:0] tag;
    logic [63:0] data;
  } item_t;

  logic [63:0] image [BEATS];
  bit          seen  [BEATS];
  item_t       column_items [$];
  int          first_item   [2560];
  int          item_count   [2560];
  item_t       items [$];

  function automatic logic [63:0] random_pixels(input int rows);
    logic [63:0] pixels;
    pixels = '0;
    for (int row = 0; row < rows; row++) begin
      pixels[8 * row +: 8] = 8'($urandom_range(1, 255));
    end
    return pixels;
  endfunction

  // Terrain groups as beats and runs, then the column-end record; columns
  // are interleaved as the partitions would send them.
  // A burst frame opens with one run record from each of columns 0 to 96:
  // the expansion takes the first and the queue must hold the other 96.
  task automatic make_frame(input int run_weight, input logic [31:0] steps, input bit burst);
    int active [$];
    column_items.delete();
    for (int ray = 0; ray < 2560; ray++) begin
      int horizon;
      int group;
      int full_groups;
      first_item[ray] = column_items.size();
      case (burst && ray < 97 ? 0 : $urandom_range(0, 3))
        0:       horizon = 1024;
        1:       horizon = 8 * $urandom_range(0, 127);
        default: horizon = $urandom_range(0, 1024);
      endcase
      full_groups = horizon / 8;
      group       = 0;
      while (group < full_groups) begin
        int length;
        length = $urandom_range(1, (full_groups - group) < 128 ? (full_groups - group) : 128);
        if ($urandom_range(0, 99) < run_weight || (burst && ray < 97)) begin
          logic [7:0] shade;
          shade = 8'($urandom_range(1, 255));
          column_items.push_back({2'd1, 1'(ray / 1280), 11'(ray % 1280), 8'(group), 48'd0, 8'(length), shade});
          for (int g = group; g < group + length; g++) begin
            image[ray * 128 + g] = {8{shade}};
          end
        end else begin
          for (int g = group; g < group + length; g++) begin
            image[ray * 128 + g] = random_pixels(8);
            column_items.push_back({2'd0, 1'(ray / 1280), 11'(ray % 1280), 8'(g), image[ray * 128 + g]});
          end
        end
        group += length;
      end
      if (full_groups < 128) begin
        image[ray * 128 + full_groups] = random_pixels(horizon % 8);
        for (int g = full_groups + 1; g < 128; g++) begin
          image[ray * 128 + g] = '0;
        end
        column_items.push_back({2'd2, 1'(ray / 1280), 11'(ray % 1280), 8'(full_groups), image[ray * 128 + full_groups]});
      end else begin
        column_items.push_back({2'd2, 1'(ray / 1280), 11'(ray % 1280), 8'd128, 64'd0});
      end
      item_count[ray] = column_items.size() - first_item[ray];
    end
    items.delete();
    for (int ray = 0; ray < 97 && burst; ray++) begin
      items.push_back(column_items[first_item[ray]]);
      first_item[ray]++;
      item_count[ray]--;
    end
    for (int ray = 0; ray < 2560; ray++) begin
      active.push_back(ray);
    end
    while (active.size() != 0) begin
      int pick;
      pick = $urandom_range(0, active.size() < 32 ? active.size() - 1 : 31);
      items.push_back(column_items[first_item[active[pick]]]);
      first_item[active[pick]]++;
      item_count[active[pick]]--;
      if (item_count[active[pick]] == 0) begin
        active.delete(pick);
      end
    end
    items.push_back({2'd3, 20'd0, 32'd0, steps});
    for (int index = 0; index < BEATS; index++) begin
      seen[index] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Chain sender, as the last partition launches
  // ==========================================================================

  int  send_percent = 100;
  bit  ready_seen   = 1'b0;

  task automatic send_items();
    while (items.size() != 0) begin
      @(posedge clk);
      #1;
      if (ready_seen && $urandom_range(0, 99) < send_percent) begin
        {px_kind, px_tag, px_data} = items.pop_front();
        px_valid = 1'b1;
      end else begin
        px_valid = 1'b0;
      end
    end
    @(posedge clk);
    #1;
    px_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    ready_seen <= px_ready;
  end

  // ==========================================================================
  // Compositor
  // ==========================================================================

  int ready_percent = 100;
  int accepted      = 0;
  int frames_ended  = 0;

  always @(posedge clk) begin
    if (pix_tvalid && pix_tready) begin
      int index;
      index = ((pix_tuser[18] ? 1280 : 0) + 32'(pix_tuser[17:7])) * 128 + 32'(pix_tuser[6:0]);
      if (pix_tuser[17:7] >= 11'd1280) begin
        $display("ERROR column %0d", pix_tuser[17:7]);
        errors++;
      end else if (seen[index]) begin
        $display("ERROR beat %h sent twice", pix_tuser);
        errors++;
      end else if (pix_tdata !== image[index]) begin
        $display("ERROR beat %h: %h, expected %h", pix_tuser, pix_tdata, image[index]);
        errors++;
      end
      seen[index] = 1'b1;
      accepted++;
      if (pix_tlast != (accepted % BEATS == 0)) begin
        $display("ERROR pix_tlast %b on beat %0d", pix_tlast, accepted);
        errors++;
      end
    end
    if (frame_end) begin
      frames_ended++;
    end
    #1;
    pix_tready = $urandom_range(0, 99) < ready_percent;
  end

  // Chain beats go first: expansion never takes a cycle in which one waits
  always @(posedge clk) begin
    if (u_pixels.expand_emit && u_pixels.head_valid_q && u_pixels.head_stream_q
        && (!u_pixels.head_record_q || !u_pixels.queue_full)) begin
      $display("ERROR expansion ahead of a chain beat");
      errors++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int march_begin;
  int token_cycle;
  int cycle       = 0;
  int peak        = 0;
  int stored_peak = 0;

  always @(posedge clk) begin
    cycle++;
    if (u_pixels.token_pop) begin
      token_cycle = cycle;
    end
    if (32'(u_pixels.u_records.count_q) > peak) begin
      peak = 32'(u_pixels.u_records.count_q);
    end
    if ($countones(u_pixels.u_records.valid_q) > stored_peak) begin
      stored_peak = $countones(u_pixels.u_records.valid_q);
    end
  end

  task automatic run_frame(input int run_weight, input logic [31:0] steps, input bit burst);
    int held_percent;
    make_frame(run_weight, steps, burst);
    @(negedge clk);
    march_start = 1'b1;
    march_begin = cycle + 1;
    @(negedge clk);
    march_start = 1'b0;
    if (burst) begin
      held_percent  = ready_percent;
      ready_percent = 0;
      fork
        send_items();
        begin
          // The whole burst is queued while the stream is stopped
          repeat (120) @(negedge clk);
          check("records queued in a burst", 64'(u_pixels.u_records.count_q), 64'd96);
          check("queue full after a burst", {63'd0, u_pixels.queue_full}, 64'd1);
          ready_percent = held_percent;
        end
      join
    end else begin
      send_items();
    end
    while (frames_ended == 0) begin
      @(negedge clk);
    end
    check("beats of the frame", 64'(accepted), 64'(BEATS));
    repeat (5) @(negedge clk);
    check("step count", 64'(step_count), 64'(steps));
    check("march cycles", 64'(march_cycles), 64'(token_cycle - march_begin));
    check("one frame end", 64'(frames_ended), 64'd1);
    accepted     = 0;
    frames_ended = 0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    check("no stream in reset", {63'd0, pix_tvalid}, 64'd0);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Full rate, mostly beats
    run_frame(20, 32'h0012_3456, 1'b0);

    // Backpressure and runs: the record queue fills and the chain stalls
    ready_percent = 35;
    send_percent  = 90;
    peak          = 0;
    run_frame(90, 32'hFEDC_BA98, 1'b0);
    check("record queue used", 64'(peak > 64), 64'd1);

    // Burst of 96 run records with the stream stopped
    ready_percent = 60;
    send_percent  = 100;
    run_frame(50, 32'h0000_0001, 1'b1);

    // The output pair and write register take two of the 96 records
    check("entries used", 64'(stored_peak), 64'd94);

    if (errors == 0) begin
      $display("UNIT PASS pixels_tb");
    end else begin
      $display("UNIT FAIL pixels_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("UNIT FAIL pixels_tb: timeout");
    $finish;
  end

endmodule
