// ============================================================================
// orkney_fetch.sv             Terrain window fetch, AXI4 read master
// ============================================================================

module orkney_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         status_rst_n,
  input  logic         frame_start,
  input  logic [27:0]  terrain_base,
  input  logic [11:0]  terrain_pitch,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  output logic         write_enable,
  output logic [63:0]  write_data,
  input  logic         credit_return,
  output logic         axi_error
);

  // ==========================================================================
  // Row requests
  // ==========================================================================

  // Addresses are kept in 16-byte units, so bits 7:0 are the beat within a
  // 4 KB page.
  logic [27:0] row_start_q;
  logic [11:0] pitch_q;
  logic [5:0]  row_q;
  logic        fetching_q;
  logic        split_q;
  logic [7:0]  page_offset;
  logic        crosses;
  logic [27:0] request_address_q;
  logic [3:0]  request_beats_q;
  logic        request_last_q;
  logic        request_current_q;

  assign page_offset = row_start_q[7:0];
  assign crosses     = page_offset > 8'd248;

  // The next request is worked out a cycle ahead from the row registers.
  // They change only at a frame start or an issue, and the request is not
  // issued until the cycle after it has caught up.
  always_ff @(posedge clk) begin
    if (split_q) begin
      request_address_q <= {row_start_q[27:8] + 20'd1, 8'd0};
      request_beats_q   <= 4'(page_offset - 8'd248);
    end else begin
      request_address_q <= row_start_q;
      request_beats_q   <= crosses ? 4'(9'd256 - {1'b0, page_offset}) : 4'd8;
    end
    request_last_q <= split_q | ~crosses;
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [9:0] credits_q;
  logic [2:0] outstanding;
  logic       issue;

  // Each 16-byte beat takes two staging words. The second part of a split
  // row waits until the first has returned, so a row never has two bursts
  // in flight.
  assign issue = fetching_q
               & request_current_q
               & ~m_axi_arvalid
               & credits_q >= {5'd0, request_beats_q, 1'b0}
               & outstanding < 3'd4
               & (~split_q | outstanding == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= 10'd512;
    end else begin
      credits_q <= credits_q - (issue ? {5'd0, request_beats_q, 1'b0} : 10'd0) + {9'd0, credit_return};
    end
  end

  // ==========================================================================
  // Address channel
  // ==========================================================================

  logic        arvalid_q;
  logic [27:0] araddr_q;
  logic [2:0]  arlen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start_q       <= '0;
      pitch_q           <= '0;
      row_q             <= '0;
      fetching_q        <= 1'b0;
      split_q           <= 1'b0;
      request_current_q <= 1'b0;
      arvalid_q         <= 1'b0;
      araddr_q          <= '0;
      arlen_q           <= '0;
    end else begin
      request_current_q <= ~(frame_start | issue);

      if (frame_start) begin
        row_start_q <= terrain_base;
        pitch_q     <= terrain_pitch;
        row_q       <= '0;
        fetching_q  <= 1'b1;
        split_q     <= 1'b0;
      end else if (issue) begin
        if (request_last_q) begin
          row_start_q <= row_start_q + {16'd0, pitch_q};
          row_q       <= row_q + 6'd1;
          split_q     <= 1'b0;
          if (row_q == 6'd63) begin
            fetching_q <= 1'b0;
          end
        end else begin
          split_q <= 1'b1;
        end
      end

      if (issue) begin
        arvalid_q <= 1'b1;
        araddr_q  <= request_address_q;
        arlen_q   <= 3'(request_beats_q - 4'd1);
      end else if (m_axi_arready) begin
        arvalid_q <= 1'b0;
      end
    end
  end

  assign m_axi_arvalid = arvalid_q;
  assign m_axi_araddr  = {araddr_q, 4'd0};
  assign m_axi_arlen   = {5'd0, arlen_q};

  // ==========================================================================
  // Burst lengths
  // ==========================================================================

  logic       length_valid;
  logic [2:0] length_last;
  logic [2:0] beat_q;
  logic       read_handshake;
  logic       expected_last;

  assign read_handshake = m_axi_rvalid & m_axi_rready;
  assign expected_last  = beat_q == length_last;

  orkney_queue #(.WIDTH(3)) u_lengths (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (issue),
    .push_data (3'(request_beats_q - 4'd1)),
    .pop       (read_handshake & expected_last),
    .out_valid (length_valid),
    .out_data  (length_last),
    .count     (outstanding)
  );

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic         rready_q;
  logic [127:0] data_q;
  logic         low_pending_q;
  logic         high_pending_q;
  logic         error_q;
  logic         error_held_q;

  // Ready is raised in every second cycle at most, because each 128-bit
  // beat takes two cycles to write into the 64-bit staging FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready_q       <= 1'b0;
      beat_q         <= '0;
      low_pending_q  <= 1'b0;
      high_pending_q <= 1'b0;
    end else begin
      rready_q       <= ~rready_q & length_valid;
      low_pending_q  <= read_handshake;
      high_pending_q <= low_pending_q;
      if (read_handshake) begin
        beat_q <= expected_last ? 3'd0 : beat_q + 3'd1;
      end
    end
  end

  // Read by the register domain, so cleared only at clk edges
  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      error_q      <= 1'b0;
      error_held_q <= 1'b0;
    end else begin
      error_q      <= read_handshake & (m_axi_rresp != 2'b00 || m_axi_rlast != expected_last);
      error_held_q <= error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_handshake) begin
      data_q <= m_axi_rdata;
    end
  end

  assign m_axi_rready = rready_q;
  assign write_enable = low_pending_q | high_pending_q;
  assign write_data   = high_pending_q ? data_q[127:64] : data_q[63:0];

  // Errors are held for two cycles, so the register clock samples each once
  assign axi_error = error_q | error_held_q;

endmodule
