// ============================================================================
// orkney_tb_store.sv          Terrain store, AXI4 read slave with checks
// ============================================================================
module orkney_tb_store (
  input  logic         sample_strobe,
  input  logic         drive_strobe,
  input  logic         rst_n,
  input  logic         checks_on,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [31:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [127:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast
);

  // ==========================================================================
  // Store contents, one window per queued frame
  // ==========================================================================
  localparam int SLOTS        = 4;
  localparam int ROW_BEATS    = 8;
  localparam int WINDOW_BEATS = 64 * ROW_BEATS;
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [15:0] posts       [0:SLOTS-1][0:4095];
  logic [15:0] terrain_file[0:4095];
  longint      window_base [0:SLOTS-1];
  longint      window_pitch[0:SLOTS-1];
  string       window_name [0:SLOTS-1];
  int          slot_head;
  int          slot_count;
  bit          requested   [0:WINDOW_BEATS-1];
  int          requested_count;
  int          row_busy    [0:63];

  // Outstanding bursts, oldest first
  longint      burst_address [$];
  int          burst_length  [$];
  int          burst_slot    [$];
  int          burst_row     [$];
  int          burst_serial  [$];

  // ==========================================================================
  // Behaviour settings, written by the test sequence
  // ==========================================================================

  // An RLAST fault of kind 1 (early, on the first beat) or 2 (missing on the
  // last beat) goes on the first burst of two beats or more from serial
  // rlast_fault_after on.
  bit          random_timing;
  bit          paused;
  bit          slverr_next;
  int          slverr_left;
  int          slverr_percent;
  int          rlast_fault;
  int          rlast_fault_after;
  int          rlast_fault_kind;
  int          rlast_fault_serial;

  // ==========================================================================
  // Channel state
  // ==========================================================================
  int          errors;
  int          error_events;
  longint      error_cycle;
  int          beats_served;
  int          bursts_taken;
  int          windows_fetched;
  longint      cycle;
  bit          ar_hold;
  logic [31:0] ar_hold_address;
  logic [7:0]  ar_hold_length;
  bit          r_presenting;
  int          r_beat;
  int          r_wait;
  bit          r_taken_last_cycle;

  bit          arready_next;
  bit          rvalid_next;
  logic [127:0] rdata_next;
  logic [1:0]  rresp_next;
  bit          rlast_next;

  initial begin
    slot_head          = 0;
    slot_count         = 0;
    requested_count    = 0;
    random_timing      = 1'b0;
    paused             = 1'b0;
    slverr_next        = 1'b0;
    slverr_left        = 0;
    slverr_percent     = 0;
    rlast_fault        = 0;
    rlast_fault_after  = 0;
    rlast_fault_kind   = 0;
    rlast_fault_serial = -1;
    errors             = 0;
    error_events       = 0;
    error_cycle        = 0;
    beats_served       = 0;
    bursts_taken       = 0;
    windows_fetched    = 0;
    cycle              = 0;
    ar_hold            = 1'b0;
    r_presenting       = 1'b0;
    r_beat             = 0;
    r_wait             = 0;
    r_taken_last_cycle = 1'b0;
    arready_next       = 1'b0;
    rvalid_next        = 1'b0;
    rdata_next         = '0;
    rresp_next         = OKAY;
    rlast_next         = 1'b0;
    m_axi_arready      = 1'b0;
    m_axi_rvalid       = 1'b0;
    m_axi_rdata        = '0;
    m_axi_rresp        = OKAY;
    m_axi_rlast        = 1'b0;
    for (int i = 0; i < WINDOW_BEATS; i++)
      requested[i] = 1'b0;
    for (int i = 0; i < 64; i++)
      row_busy[i] = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: store: %s (cycle %0d)", message, cycle);
  endfunction

  // ==========================================================================
  // Frame windows
  // ==========================================================================

  // The window of the next frame whose fetch is due
  function automatic void add_window(string name, longint base, longint pitch);
    int slot;

    if (slot_count == SLOTS) begin
      fail("too many windows queued");
      return;
    end
    if (pitch < 128 || base % 16 != 0 || pitch % 16 != 0)
      fail($sformatf("case %s: window base %h and pitch %h do not give separate aligned rows", name, base, pitch));
    slot = (slot_head + slot_count) % SLOTS;
    for (int i = 0; i < 4096; i++)
      terrain_file[i] = 16'hDEAD;
    $readmemh({"tests/cases/", name, ".terrain.hex"}, terrain_file);
    if (terrain_file[4095] == 16'hDEAD && terrain_file[0] == 16'hDEAD)
      fail($sformatf("case %s: terrain file missing", name));
    for (int i = 0; i < 4096; i++)
      posts[slot][i] = terrain_file[i];
    window_base[slot]  = base;
    window_pitch[slot] = pitch;
    window_name[slot]  = name;
    slot_count++;
  endfunction

  function automatic void flush();
    slot_head       = 0;
    slot_count      = 0;
    requested_count = 0;
    for (int i = 0; i < WINDOW_BEATS; i++)
      requested[i] = 1'b0;
  endfunction

  function automatic bit fetch_pending();
    return slot_count != 0;
  endfunction

  function automatic int bursts_open();
    return burst_address.size();
  endfunction

  // ==========================================================================
  // Address checks, one burst per window row or its split at 4 KB
  // ==========================================================================
  function automatic void take_burst(logic [31:0] address, logic [7:0] length);
    longint offset;
    longint row;
    longint row_offset;
    longint row_start;
    longint split;
    int     beats;
    int     slot;

    bursts_taken++;
    beats = int'(length) + 1;
    if (address[3:0] != 0)
      fail($sformatf("ARADDR %h is not a multiple of 16", address));
    if (length > 7)
      fail($sformatf("ARLEN %0d is over 7", length));
    if (longint'(address[11:0]) + 16 * beats > 4096)
      fail($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", address, beats));
    if (slot_count == 0) begin
      fail($sformatf("read at %h while no frame's fetch is due", address));
      return;
    end

    slot   = slot_head;
    offset = longint'(address) - window_base[slot];
    row    = offset / window_pitch[slot];
    row_offset = offset % window_pitch[slot];
    if (offset < 0 || row >= 64 || row_offset + 16 * beats > 128) begin
      fail($sformatf("burst at %h of %0d beats leaves window %s (base %h, pitch %h)",
                     address, beats, window_name[slot], window_base[slot], window_pitch[slot]));
      return;
    end

    // Whole row, or the two halves of a row across 4 KB
    row_start = window_base[slot] + row * window_pitch[slot];
    split     = 4096 - (row_start % 4096);
    if (split >= 128) begin
      if (row_offset != 0 || beats != ROW_BEATS)
        fail($sformatf("row %0d fetched in pieces (burst at %h, %0d beats)", row, address, beats));
    end else if (!((row_offset == 0 && 16 * beats == split) || (row_offset == split && 16 * beats == 128 - split))) begin
      fail($sformatf("row %0d across 4 KB not split at the boundary (burst at %h, %0d beats)", row, address, beats));
    end

    if (row_busy[row] != 0)
      fail($sformatf("second burst to row %0d while one is outstanding", row));
    for (int i = 0; i < beats && row_offset / 16 + i < ROW_BEATS; i++) begin
      int beat;
      beat = int'(row) * ROW_BEATS + int'(row_offset / 16) + i;
      if (requested[beat])
        fail($sformatf("row %0d beat %0d fetched twice in one frame", row, beat % ROW_BEATS));
      requested[beat] = 1'b1;
      requested_count++;
    end
    row_busy[row]++;

    if (burst_address.size() == 0 && !r_presenting && random_timing)
      r_wait = $urandom_range(15);
    burst_address.push_back(longint'(address));
    burst_length.push_back(beats);
    burst_slot.push_back(slot);
    burst_row.push_back(int'(row));
    burst_serial.push_back(bursts_taken);

    // Whole window requested, so the next frame's window is due
    if (requested_count == WINDOW_BEATS) begin
      windows_fetched++;
      slot_head       = (slot_head + 1) % SLOTS;
      slot_count--;
      requested_count = 0;
      for (int i = 0; i < WINDOW_BEATS; i++)
        requested[i] = 1'b0;
    end
  endfunction

  // Read data of one beat of the head burst
  function automatic logic [127:0] beat_data(int beat);
    longint     offset;
    int         slot;
    int         row;
    int         x;
    logic [127:0] data;

    slot   = burst_slot[0];
    row    = burst_row[0];
    offset = burst_address[0] + 16 * beat - window_base[slot] - longint'(row) * window_pitch[slot];
    x      = int'(offset / 2);
    for (int i = 0; i < 8; i++)
      data[16 * i +: 16] = posts[slot][row * 64 + x + i];
    return data;
  endfunction

  function automatic void present_beat();
    bit last;

    last        = (r_beat == burst_length[0] - 1);
    rvalid_next = 1'b1;
    rdata_next  = beat_data(r_beat);
    rresp_next  = OKAY;
    rlast_next  = last;

    // Injected faults
    if (slverr_next) begin
      rresp_next  = SLVERR;
      slverr_next = 1'b0;
    end else if (slverr_left > 0 && $urandom_range(99) < slverr_percent) begin
      rresp_next = SLVERR;
      slverr_left--;
    end
    if (rlast_fault != 0 && r_beat == 0 && burst_serial[0] >= rlast_fault_after && burst_length[0] > 1) begin
      rlast_fault_serial = burst_serial[0];
      rlast_fault_kind   = rlast_fault;
      rlast_fault        = 0;
    end
    if (burst_serial[0] == rlast_fault_serial) begin
      if (rlast_fault_kind == 1 && r_beat == 0)
        rlast_next = 1'b1;
      if (rlast_fault_kind == 2 && last)
        rlast_next = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Sample point
  // ==========================================================================
  always @(posedge sample_strobe) begin
    cycle++;
    if (!rst_n) begin
      if (checks_on && m_axi_arvalid)
        fail("m_axi_arvalid high while rst_n is asserted");
      if (checks_on && m_axi_rready)
        fail("m_axi_rready high while rst_n is asserted");

      // The memory fabric shares rst_n
      burst_address.delete();
      burst_length.delete();
      burst_slot.delete();
      burst_row.delete();
      burst_serial.delete();
      for (int i = 0; i < 64; i++)
        row_busy[i] = 0;
      ar_hold            = 1'b0;
      r_presenting       = 1'b0;
      r_beat             = 0;
      r_wait             = 0;
      r_taken_last_cycle = 1'b0;
      arready_next       = 1'b0;
      rvalid_next        = 1'b0;
      rlast_next         = 1'b0;
    end else if (checks_on) begin

      // Address channel
      if (ar_hold && (!m_axi_arvalid || m_axi_araddr != ar_hold_address || m_axi_arlen != ar_hold_length))
        fail("m_axi_arvalid withdrawn or address changed before m_axi_arready");
      if (m_axi_arvalid && m_axi_arready)
        take_burst(m_axi_araddr, m_axi_arlen);
      ar_hold         = m_axi_arvalid && !m_axi_arready;
      ar_hold_address = m_axi_araddr;
      ar_hold_length  = m_axi_arlen;
      arready_next    = random_timing ? ($urandom_range(99) < 40) : 1'b1;

      // Data channel
      rvalid_next = m_axi_rvalid;
      if (m_axi_rvalid && m_axi_rready) begin
        if (r_taken_last_cycle)
          fail("read data taken in two consecutive cycles");
        r_taken_last_cycle = 1'b1;
        beats_served++;
        if (m_axi_rresp != OKAY || m_axi_rlast != (r_beat == burst_length[0] - 1)) begin
          error_events++;
          error_cycle = cycle;
        end
        rvalid_next  = 1'b0;
        r_presenting = 1'b0;
        r_beat++;
        if (r_beat == burst_length[0]) begin
          row_busy[burst_row[0]]--;
          burst_address.pop_front();
          burst_length.pop_front();
          burst_slot.pop_front();
          burst_row.pop_front();
          burst_serial.pop_front();
          r_beat = 0;
          r_wait = random_timing ? $urandom_range(12) : 0;
        end else begin
          r_wait = (random_timing && $urandom_range(3) == 0) ? $urandom_range(4) : 0;
        end
      end else begin
        r_taken_last_cycle = 1'b0;
      end

      // Next beat after its wait
      if (!r_presenting && burst_address.size() != 0 && !paused) begin
        if (r_wait > 0) begin
          r_wait--;
        end else begin
          present_beat();
          r_presenting = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Drive point
  // ==========================================================================
  always @(posedge drive_strobe) begin
    m_axi_arready <= arready_next;
    m_axi_rvalid  <= rvalid_next;
    m_axi_rdata   <= rdata_next;
    m_axi_rresp   <= rresp_next;
    m_axi_rlast   <= rlast_next;
  end

endmodule
