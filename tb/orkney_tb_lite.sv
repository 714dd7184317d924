// ============================================================================
// orkney_tb_lite.sv           AXI4-Lite register master with checks
// ============================================================================
module orkney_tb_lite (
  input  logic        clk,
  input  logic        control_strobe,
  input  logic        sample_strobe,
  input  logic        drive_strobe,
  input  logic        clk_lite_out,
  input  logic        lite_rst_n,
  input  logic        checks_on,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [7:0]  s_axil_awaddr,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  input  logic [1:0]  s_axil_bresp,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  output logic [7:0]  s_axil_araddr,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp
);

  localparam int RESPONSE_LIMIT = 400;

  // ==========================================================================
  // Requests from the test sequence and their results
  // ==========================================================================
  bit          write_request;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  bit          write_complete;
  bit          write_aborted;
  logic [1:0]  write_response;
  longint      write_taken_edge;
  longint      write_taken_cycle;

  bit          read_request;
  logic [7:0]  read_address;
  bit          read_complete;
  bit          read_aborted;
  logic [31:0] read_result;
  logic [1:0]  read_response;
  longint      read_taken_edge;
  longint      read_taken_cycle;

  bit          random_ready;

  // ==========================================================================
  // Channel state
  // ==========================================================================
  int          errors;
  longint      cycle;
  longint      lite_edges;
  realtime     clk_rise_time;
  realtime     lite_rise_time;
  bit          aw_done;
  bit          w_done;
  bit          write_open;
  bit          read_open;
  bit          ar_done;

  // Port values at the sample point before the clk edge
  logic        sampled_awvalid;
  logic        sampled_awready;
  logic        sampled_wvalid;
  logic        sampled_wready;
  logic        sampled_bvalid;
  logic        sampled_bready;
  logic [1:0]  sampled_bresp;
  logic        sampled_arvalid;
  logic        sampled_arready;
  logic        sampled_rvalid;
  logic        sampled_rready;
  logic [31:0] sampled_rdata;
  logic [1:0]  sampled_rresp;

  bit          b_hold;
  logic [1:0]  b_hold_resp;
  bit          r_hold;
  logic [31:0] r_hold_data;
  logic [1:0]  r_hold_resp;

  initial begin
    write_request     = 1'b0;
    write_complete    = 1'b0;
    write_aborted     = 1'b0;
    write_response    = '0;
    write_taken_edge  = 0;
    write_taken_cycle = 0;
    read_request      = 1'b0;
    read_complete     = 1'b0;
    read_aborted      = 1'b0;
    read_result       = '0;
    read_response     = '0;
    read_taken_edge   = 0;
    read_taken_cycle  = 0;
    random_ready      = 1'b0;
    errors            = 0;
    cycle             = 0;
    lite_edges        = 0;
    clk_rise_time     = -1.0;
    lite_rise_time    = -2.0;
    aw_done           = 1'b0;
    w_done            = 1'b0;
    write_open        = 1'b0;
    read_open         = 1'b0;
    ar_done           = 1'b0;
    b_hold            = 1'b0;
    r_hold            = 1'b0;
    s_axil_awvalid    = 1'b0;
    s_axil_awaddr     = '0;
    s_axil_wvalid     = 1'b0;
    s_axil_wdata      = '0;
    s_axil_wstrb      = '0;
    s_axil_bready     = 1'b0;
    s_axil_arvalid    = 1'b0;
    s_axil_araddr     = '0;
    s_axil_rready     = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: lite: %s (clk_lite edge %0d)", message, lite_edges);
  endfunction

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge clk_lite_out)
    lite_rise_time = $realtime;

  // ==========================================================================
  // Tasks for the test sequence, called at control points
  // ==========================================================================
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit completed);
    int waited;

    post_write(address, data, strobe);
    waited = 0;
    while (!write_complete && !write_aborted && waited < RESPONSE_LIMIT * 2) begin
      @(posedge control_strobe);
      waited++;
    end
    if (!write_complete && !write_aborted)
      fail($sformatf("no response to the write of %h", address));
    response  = write_response;
    completed = write_complete;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed);
    int waited;

    post_read(address);
    waited = 0;
    while (!read_complete && !read_aborted && waited < RESPONSE_LIMIT * 2) begin
      @(posedge control_strobe);
      waited++;
    end
    if (!read_complete && !read_aborted)
      fail($sformatf("no response to the read of %h", address));
    data      = read_result;
    response  = read_response;
    completed = read_complete;
  endtask

  // Start a transfer without waiting
  function automatic void post_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_complete = 1'b0;
    write_aborted  = 1'b0;
    write_request  = 1'b1;
  endfunction

  function automatic void post_read(logic [7:0] address);
    read_address  = address;
    read_complete = 1'b0;
    read_aborted  = 1'b0;
    read_request  = 1'b1;
  endfunction

  // AR, AW and W raised at one drive point
  function automatic void post_read_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    post_write(address, data, strobe);
    post_read(address);
  endfunction

  // ==========================================================================
  // Sample point
  // ==========================================================================
  always @(posedge sample_strobe) begin
    cycle++;
    sampled_awvalid = s_axil_awvalid;
    sampled_awready = s_axil_awready;
    sampled_wvalid  = s_axil_wvalid;
    sampled_wready  = s_axil_wready;
    sampled_bvalid  = s_axil_bvalid;
    sampled_bready  = s_axil_bready;
    sampled_bresp   = s_axil_bresp;
    sampled_arvalid = s_axil_arvalid;
    sampled_arready = s_axil_arready;
    sampled_rvalid  = s_axil_rvalid;
    sampled_rready  = s_axil_rready;
    sampled_rdata   = s_axil_rdata;
    sampled_rresp   = s_axil_rresp;

    if (checks_on && !lite_rst_n &&
        (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite ready or response valid high while lite_rst_n is asserted");
  end

  // ==========================================================================
  // Drive point
  // ==========================================================================
  always @(posedge drive_strobe) begin
    if (!lite_rst_n) begin

      // The master shares lite_rst_n, so every open transfer is dropped
      if (write_request || write_open)
        write_aborted = 1'b1;
      if (read_request || read_open)
        read_aborted = 1'b1;
      write_request  = 1'b0;
      read_request   = 1'b0;
      write_open     = 1'b0;
      read_open      = 1'b0;
      ar_done        = 1'b0;
      aw_done        = 1'b0;
      w_done         = 1'b0;
      b_hold         = 1'b0;
      r_hold         = 1'b0;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid  <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready  <= 1'b0;
      s_axil_rready  <= 1'b0;
    end else begin
      if (checks_on && lite_rise_time == clk_rise_time) begin
        lite_edges++;
        service_edge();
      end

      // New transfers may start at any clk edge
      if (write_request && !write_open) begin
        write_request  = 1'b0;
        write_open     = 1'b1;
        aw_done        = 1'b0;
        w_done         = 1'b0;
        s_axil_awvalid <= 1'b1;
        s_axil_awaddr  <= write_address;
        s_axil_wvalid  <= 1'b1;
        s_axil_wdata   <= write_data;
        s_axil_wstrb   <= write_strobe;
      end
      if (read_request && !read_open) begin
        read_request   = 1'b0;
        read_open      = 1'b1;
        ar_done        = 1'b0;
        s_axil_arvalid <= 1'b1;
        s_axil_araddr  <= read_address;
      end
    end
  end

  // Transfers at the clk_lite edge just passed
  function automatic void service_edge();

    // Response stability
    if (b_hold && (!sampled_bvalid || sampled_bresp != b_hold_resp))
      fail("s_axil_bvalid withdrawn or bresp changed before bready");
    if (r_hold && (!sampled_rvalid || sampled_rdata != r_hold_data || sampled_rresp != r_hold_resp))
      fail("s_axil_rvalid withdrawn or read data changed before rready");
    b_hold      = sampled_bvalid && !sampled_bready;
    b_hold_resp = sampled_bresp;
    r_hold      = sampled_rvalid && !sampled_rready;
    r_hold_data = sampled_rdata;
    r_hold_resp = sampled_rresp;

    // Write channels
    if (sampled_awvalid && sampled_awready) begin
      aw_done = 1'b1;
      s_axil_awvalid <= 1'b0;
    end
    if (sampled_wvalid && sampled_wready) begin
      w_done = 1'b1;
      s_axil_wvalid <= 1'b0;
    end
    if ((sampled_awvalid && sampled_awready) || (sampled_wvalid && sampled_wready))
      if (aw_done && w_done) begin
        write_taken_edge  = lite_edges;
        write_taken_cycle = cycle;
      end
    if (sampled_bvalid && !(write_open && aw_done && w_done && write_taken_edge < lite_edges))
      fail("s_axil_bvalid with no write taken");
    if (sampled_bvalid && sampled_bready && write_open) begin
      write_response = sampled_bresp;
      write_complete = 1'b1;
      write_open     = 1'b0;
      b_hold         = 1'b0;
    end

    // Read channels
    if (sampled_rvalid && !(read_open && ar_done))
      fail("s_axil_rvalid with no read taken");
    if (sampled_arvalid && sampled_arready) begin
      ar_done          = 1'b1;
      read_taken_edge  = lite_edges;
      read_taken_cycle = cycle;
      s_axil_arvalid <= 1'b0;
    end
    if (sampled_rvalid && sampled_rready && read_open) begin
      read_result   = sampled_rdata;
      read_response = sampled_rresp;
      read_complete = 1'b1;
      read_open     = 1'b0;
      ar_done       = 1'b0;
      r_hold        = 1'b0;
    end

    // Response ready for the next edge
    s_axil_bready <= random_ready ? ($urandom_range(2) != 0) : 1'b1;
    s_axil_rready <= random_ready ? ($urandom_range(2) != 0) : 1'b1;
  endfunction

endmodule
