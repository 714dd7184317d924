// ============================================================================
// orkney_tb_pixel.sv          Compositor sink and image checker
// ============================================================================
module orkney_tb_pixel (
  input  logic        sample_strobe,
  input  logic        drive_strobe,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        lite_edge_next,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic [63:0] pix_tdata,
  input  logic [18:0] pix_tuser,
  input  logic        pix_tlast
);

  // ==========================================================================
  // Frame geometry
  // ==========================================================================
  localparam int BEATS         = 327680;
  localparam int COLUMNS       = 1280;
  localparam int GROUPS        = 128;
  localparam int SPAN_CAPACITY = 2 * 1280 * 1024 + 1;
  localparam int SILENCE_LIMIT = 60000;
  localparam int REPORT_LIMIT  = 8;

  // ==========================================================================
  // Expected image and frame state
  // ==========================================================================
  logic [63:0] expected [0:BEATS-1];
  bit          seen     [0:BEATS-1];
  logic [47:0] spans    [0:SPAN_CAPACITY-1];
  logic [31:0] summary  [0:3];

  string       pending_names [$];
  int          pending_phase [$];
  string       frame_name;
  bit          frame_loaded;
  int          frame_phase;
  int          beat_count;
  int          frame_mismatches;

  int          errors;
  int          frames_done;
  longint      cycle;
  longint      frame_first_beat_cycle;
  longint      frame_done_cycle;
  bit          quiet;
  int          stall_percent;
  int          stall_left;
  bit          held;
  bit          last_held;
  int          silence;
  bit          in_reset;

  bit          hold_pending;
  logic [63:0] hold_data;
  logic [18:0] hold_user;
  logic        hold_last;

  initial begin
    errors                 = 0;
    frames_done            = 0;
    cycle                  = 0;
    frame_first_beat_cycle = 0;
    frame_done_cycle       = 0;
    quiet                  = 1'b0;
    stall_percent          = 0;
    stall_left             = 0;
    held                   = 1'b0;
    last_held              = 1'b0;
    silence                = 0;
    in_reset               = 1'b0;
    hold_pending           = 1'b0;
    frame_loaded           = 1'b0;
    frame_phase            = -1;
    beat_count             = 0;
    frame_mismatches       = 0;
    pix_tready             = 1'b0;
    for (int i = 0; i < 4; i++)
      summary[i] = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: pixel: %s (cycle %0d)", message, cycle);
  endfunction

  // ==========================================================================
  // Expected frames, queued by the test sequence
  // ==========================================================================

  // Phase -1 leaves the last beat's timing free, 0 and 1 accept the last beat
  // at a clk edge without or with a clk_lite edge.
  task automatic expect_frame(string name, int phase);
    pending_names.push_back(name);
    pending_phase.push_back(phase);
  endtask

  task automatic flush();
    pending_names.delete();
    pending_phase.delete();
    frame_loaded = 1'b0;
    beat_count   = 0;
  endtask

  function automatic bit frame_open();
    return frame_loaded || pending_names.size() != 0;
  endfunction

  function automatic int index_of(int eye, int column, int group);
    return eye * COLUMNS * GROUPS + column * GROUPS + group;
  endfunction

  // Span file into the expected image
  function automatic void load_frame(string name);
    int   count;
    int   previous_eye;
    int   previous_column;
    int   previous_end;
    bit   format_error;

    frame_name       = name;
    frame_loaded     = 1'b1;
    beat_count       = 0;
    frame_mismatches = 0;

    for (int i = 0; i < 4; i++)
      summary[i] = 32'hDEAD_BEEF;
    $readmemh({"tests/cases/", name, ".summary.hex"}, summary);
    count = int'(summary[1]);
    if (summary[1] == 32'hDEAD_BEEF || summary[1] >= SPAN_CAPACITY) begin
      fail($sformatf("case %s: summary file missing or span count %0d unusable", name, summary[1]));
      count = 0;
    end

    for (int i = 0; i <= count; i++)
      spans[i] = '0;
    $readmemh({"tests/cases/", name, ".spans.hex"}, spans);
    if (spans[count] != 48'hFFFF_FFFF_FFFF)
      fail($sformatf("case %s: spans file missing or its length differs from the summary (%0d)", name, count));

    for (int i = 0; i < BEATS; i++) begin
      expected[i] = '0;
      seen[i]     = 1'b0;
    end

    previous_eye    = -1;
    previous_column = -1;
    previous_end    = 0;
    format_error    = 1'b0;
    for (int i = 0; i < count; i++) begin
      logic [47:0] span;
      int          eye;
      int          column;
      int          first_row;
      int          end_row;
      logic [7:0]  shade;

      span      = spans[i];
      eye       = int'(span[41]);
      column    = int'(span[40:30]);
      first_row = int'(span[29:19]);
      end_row   = int'(span[18:8]);
      shade     = span[7:0];

      // Format and order
      if (span[47:42] != 0 || column >= COLUMNS || first_row >= end_row || end_row > 1024 || shade == 0)
        format_error = 1'b1;
      if (eye < previous_eye || (eye == previous_eye && column < previous_column))
        format_error = 1'b1;
      if (eye == previous_eye && column == previous_column && first_row < previous_end)
        format_error = 1'b1;
      if (format_error) begin
        fail($sformatf("case %s: span %0d (%012h) is malformed or out of order", name, i, span));
        break;
      end
      previous_eye    = eye;
      previous_column = column;
      previous_end    = end_row;

      for (int row = first_row; row < end_row; row++)
        expected[index_of(eye, column, row >> 3)][8 * (row & 7) +: 8] = shade;
    end
  endfunction

  // ==========================================================================
  // Beat check
  // ==========================================================================
  function automatic void take_beat();
    int          eye;
    int          column;
    int          group;
    int          index;

    if (!frame_loaded) begin
      if (pending_names.size() == 0 || quiet) begin
        fail($sformatf("beat %05h with no frame expected", pix_tuser));
        return;
      end
      frame_phase = pending_phase.pop_front();
      load_frame(pending_names.pop_front());
      frame_first_beat_cycle = cycle;
    end

    eye    = int'(pix_tuser[18]);
    column = int'(pix_tuser[17:7]);
    group  = int'(pix_tuser[6:0]);
    beat_count++;

    if (column >= COLUMNS) begin
      fail($sformatf("frame %s: beat for column %0d", frame_name, column));
    end else begin
      index = index_of(eye, column, group);
      if (seen[index]) begin
        fail($sformatf("frame %s: eye %0d column %0d group %0d written twice", frame_name, eye, column, group));
      end else begin
        seen[index] = 1'b1;
        if (pix_tdata != expected[index]) begin
          frame_mismatches++;
          if (frame_mismatches <= REPORT_LIMIT)
            fail($sformatf("frame %s: eye %0d column %0d group %0d is %016h, expected %016h",
                           frame_name, eye, column, group, pix_tdata, expected[index]));
        end
      end
    end

    if (pix_tlast) begin
      if (beat_count != BEATS)
        fail($sformatf("frame %s: pix_tlast on beat %0d", frame_name, beat_count));
      finish_frame();
    end else if (beat_count == BEATS) begin
      fail($sformatf("frame %s: no pix_tlast on beat %0d", frame_name, BEATS));
      finish_frame();
    end
  endfunction

  function automatic void finish_frame();
    int missing;

    missing = 0;
    for (int i = 0; i < BEATS; i++)
      if (!seen[i])
        missing++;
    // Frame totals are printed past the message limit
    if (missing != 0) begin
      errors++;
      $display("BENCH FAIL: pixel: frame %s: %0d beats never written", frame_name, missing);
    end
    if (frame_mismatches != 0) begin
      errors++;
      $display("BENCH FAIL: pixel: frame %s: %0d beats differ from the expected image", frame_name, frame_mismatches);
    end
    frames_done++;
    frame_done_cycle = cycle;
    frame_loaded     = 1'b0;
    $display("frame %0d (%s) complete at cycle %0d, %0d beats in %0d cycles",
             frames_done, frame_name, cycle, beat_count, cycle - frame_first_beat_cycle + 1);
    beat_count = 0;
  endfunction

  // ==========================================================================
  // Sample point, a quarter period before the clk edge
  // ==========================================================================
  always @(posedge sample_strobe) begin
    cycle++;
    if (checks_on) begin
      if (!rst_n) begin
        if (pix_tvalid)
          fail("pix_tvalid high while rst_n is asserted");

        // The frame in progress is abandoned
        if (!in_reset && frame_loaded)
          $display("frame %s abandoned by rst_n after %0d beats", frame_name, beat_count);
        in_reset     = 1'b1;
        frame_loaded = 1'b0;
        beat_count   = 0;
        hold_pending = 1'b0;
        silence      = 0;
      end else begin
        in_reset = 1'b0;

        // Valid and payload stable until ready
        if (hold_pending && (!pix_tvalid || pix_tdata != hold_data || pix_tuser != hold_user || pix_tlast != hold_last))
          fail("pix_tvalid beat withdrawn or changed before pix_tready");
        hold_pending = pix_tvalid && !pix_tready;
        hold_data    = pix_tdata;
        hold_user    = pix_tuser;
        hold_last    = pix_tlast;

        if (pix_tvalid && quiet)
          fail($sformatf("beat %05h after the last frame", pix_tuser));
        if (pix_tvalid && pix_tready)
          take_beat();

        // Silence while a frame is due
        if (pix_tvalid || !frame_open()) begin
          silence = 0;
        end else begin
          silence++;
          if (silence == SILENCE_LIMIT)
            fail($sformatf("no pixel beat for %0d cycles while a frame is due", SILENCE_LIMIT));
        end
      end
    end
  end

  // ==========================================================================
  // Drive point, at the falling clk edge
  // ==========================================================================
  always @(posedge drive_strobe) begin
    if (held || (last_held && frame_loaded && beat_count == BEATS - 1)) begin
      pix_tready <= 1'b0;
    end else if (frame_loaded && frame_phase >= 0 && beat_count == BEATS - 1) begin
      pix_tready <= (lite_edge_next == frame_phase[0]);
    end else if (stall_left > 0) begin
      stall_left--;
      pix_tready <= 1'b0;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(7);
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= 1'b1;
    end
  end

endmodule
