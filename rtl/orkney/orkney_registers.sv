// ============================================================================
// orkney_registers.sv         AXI4-Lite slave and register file
// ============================================================================

module orkney_registers (
  input  logic        clk_lite,
  input  logic        registers_rst_n,
  input  logic        port_rst_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  input  logic        busy,
  input  logic        pose_held,
  input  logic        repeat_held,
  input  logic [11:0] pose_id,
  input  logic [31:0] step_count,
  input  logic [31:0] march_cycles,
  input  logic        frame_done,
  input  logic        axi_error,

  output logic        ctrl_enable,
  output logic        repeat_command,
  output logic [27:0] terrain_base,
  output logic [11:0] terrain_pitch,
  output logic [15:0] focal,
  output logic [15:0] inverse_focal,
  output logic [15:0] pitch_gain,
  output logic [15:0] column_step,
  output logic [15:0] eye_offset,
  output logic [3:0]  range_start_shift,
  output logic [15:0] range_limit,
  output logic [10:0] step_limit,
  output logic [31:0] shade
);

  // ==========================================================================
  // Map
  // ==========================================================================

  localparam logic [5:0]  INDEX_ID            = 6'h00;
  localparam logic [5:0]  INDEX_CTRL          = 6'h01;
  localparam logic [5:0]  INDEX_CMD           = 6'h02;
  localparam logic [5:0]  INDEX_STATUS        = 6'h03;
  localparam logic [5:0]  INDEX_IRQ_STATUS    = 6'h04;
  localparam logic [5:0]  INDEX_FRAME_COUNT   = 6'h05;
  localparam logic [5:0]  INDEX_STEP_COUNT    = 6'h06;
  localparam logic [5:0]  INDEX_MARCH_CYCLES  = 6'h07;
  localparam logic [5:0]  INDEX_TERRAIN_BASE  = 6'h08;
  localparam logic [5:0]  INDEX_TERRAIN_PITCH = 6'h09;
  localparam logic [5:0]  INDEX_FOCAL         = 6'h0A;
  localparam logic [5:0]  INDEX_INV_FOCAL     = 6'h0B;
  localparam logic [5:0]  INDEX_PITCH_GAIN    = 6'h0C;
  localparam logic [5:0]  INDEX_COLUMN_STEP   = 6'h0D;
  localparam logic [5:0]  INDEX_EYE_OFFSET    = 6'h0E;
  localparam logic [5:0]  INDEX_RANGE         = 6'h0F;
  localparam logic [5:0]  INDEX_STEP_LIMIT    = 6'h10;
  localparam logic [5:0]  INDEX_SHADE         = 6'h11;

  localparam logic [31:0] IDENTITY            = 32'h4F52_4B31;
  localparam logic [1:0]  RESPONSE_OKAY       = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR     = 2'b10;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        port_active_q;
  logic        aw_held_q;
  logic [7:0]  aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        write_fire;
  logic [5:0]  write_index;
  logic        write_aligned;
  logic        write_mapped;

  assign s_axil_awready = port_active_q & ~aw_held_q & ~bvalid_q;
  assign s_axil_wready  = port_active_q & ~w_held_q & ~bvalid_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = bresp_q;

  assign write_fire    = aw_held_q & w_held_q;
  assign write_index   = aw_addr_q[7:2];
  assign write_aligned = aw_addr_q[1:0] == 2'b00;

  always_comb begin
    case (write_index)
      INDEX_CTRL,
      INDEX_CMD,
      INDEX_IRQ_STATUS,
      INDEX_TERRAIN_BASE,
      INDEX_TERRAIN_PITCH,
      INDEX_FOCAL,
      INDEX_INV_FOCAL,
      INDEX_PITCH_GAIN,
      INDEX_COLUMN_STEP,
      INDEX_EYE_OFFSET,
      INDEX_RANGE,
      INDEX_STEP_LIMIT,
      INDEX_SHADE:       write_mapped = 1'b1;
      default:           write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk_lite or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_active_q <= 1'b0;
      aw_held_q     <= 1'b0;
      aw_addr_q     <= '0;
      w_held_q      <= 1'b0;
      w_data_q      <= '0;
      w_strb_q      <= '0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESPONSE_OKAY;
    end else begin
      port_active_q <= 1'b1;

      if (s_axil_awvalid && s_axil_awready) begin
        aw_held_q <= 1'b1;
        aw_addr_q <= s_axil_awaddr;
      end else if (write_fire) begin
        aw_held_q <= 1'b0;
      end

      if (s_axil_wvalid && s_axil_wready) begin
        w_held_q <= 1'b1;
        w_data_q <= s_axil_wdata;
        w_strb_q <= s_axil_wstrb;
      end else if (write_fire) begin
        w_held_q <= 1'b0;
      end

      if (write_fire) begin
        bvalid_q <= 1'b1;
        bresp_q  <= (write_aligned && write_mapped) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [1:0]  ctrl_q;
  logic        repeat_q;
  logic [1:0]  irq_status_q;
  logic [31:0] frame_count_q;
  logic [27:0] terrain_base_q;
  logic [11:0] terrain_pitch_q;
  logic [15:0] focal_q;
  logic [15:0] inverse_focal_q;
  logic [15:0] pitch_gain_q;
  logic [15:0] column_step_q;
  logic [15:0] eye_offset_q;
  logic [3:0]  range_start_shift_q;
  logic [15:0] range_limit_q;
  logic [10:0] step_limit_q;
  logic [31:0] shade_q;

  logic        write_valid;
  logic [31:0] write_mask;
  logic [1:0]  irq_clear;
  logic [1:0]  irq_landed_q;

  assign write_valid = write_fire & write_aligned;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_mask[8*i +: 8] = {8{w_strb_q[i]}};
    end
  end

  // A clear takes effect one edge after the edge that took the write. An
  // event that landed at that earlier edge was not returned to a read taken
  // with the write, so the clear spares it.
  assign irq_clear = (write_valid && write_index == INDEX_IRQ_STATUS && w_strb_q[0]) ?
                     (w_data_q[1:0] & ~irq_landed_q) : 2'b00;

  always_ff @(posedge clk_lite or negedge registers_rst_n) begin
    if (!registers_rst_n) begin
      ctrl_q              <= '0;
      repeat_q            <= 1'b0;
      irq_status_q        <= '0;
      irq_landed_q        <= '0;
      frame_count_q       <= '0;
      terrain_base_q      <= '0;
      terrain_pitch_q     <= 12'h200;
      focal_q             <= 16'h0400;
      inverse_focal_q     <= 16'h0400;
      pitch_gain_q        <= 16'd0;
      column_step_q       <= 16'd37;
      eye_offset_q        <= 16'd0;
      range_start_shift_q <= 4'd4;
      range_limit_q       <= 16'h05A0;
      step_limit_q        <= 11'd1024;
      shade_q             <= 32'h2000_0080;
    end else begin
      repeat_q      <= write_valid && write_index == INDEX_CMD && w_strb_q[0] && w_data_q[0];
      irq_status_q  <= (irq_status_q & ~irq_clear) | {axi_error, frame_done};
      irq_landed_q  <= {axi_error, frame_done};
      // The count increments on its own value, frame_done only enabling
      // the load: frame_done comes from the east region, and as the adder's
      // carry-in it rippled through all 32 bits after crossing the strip
      if (frame_done) begin
        frame_count_q <= frame_count_q + 32'd1;
      end

      if (write_valid && write_index == INDEX_CTRL) begin
        ctrl_q <= (ctrl_q & ~write_mask[1:0]) | (w_data_q[1:0] & write_mask[1:0]);
      end
      if (write_valid && write_index == INDEX_TERRAIN_BASE) begin
        terrain_base_q <= (terrain_base_q & ~write_mask[31:4]) | (w_data_q[31:4] & write_mask[31:4]);
      end
      if (write_valid && write_index == INDEX_TERRAIN_PITCH) begin
        terrain_pitch_q <= (terrain_pitch_q & ~write_mask[15:4]) | (w_data_q[15:4] & write_mask[15:4]);
      end
      if (write_valid && write_index == INDEX_FOCAL) begin
        focal_q <= (focal_q & ~write_mask[15:0]) | (w_data_q[15:0] & write_mask[15:0]);
      end
      if (write_valid && write_index == INDEX_INV_FOCAL) begin
        inverse_focal_q <= (inverse_focal_q & ~write_mask[15:0]) | (w_data_q[15:0] & write_mask[15:0]);
      end
      if (write_valid && write_index == INDEX_PITCH_GAIN) begin
        pitch_gain_q <= (pitch_gain_q & ~write_mask[15:0]) | (w_data_q[15:0] & write_mask[15:0]);
      end
      if (write_valid && write_index == INDEX_COLUMN_STEP) begin
        column_step_q <= (column_step_q & ~write_mask[15:0]) | (w_data_q[15:0] & write_mask[15:0]);
      end
      if (write_valid && write_index == INDEX_EYE_OFFSET) begin
        eye_offset_q <= (eye_offset_q & ~write_mask[15:0]) | (w_data_q[15:0] & write_mask[15:0]);
      end
      if (write_valid && write_index == INDEX_RANGE) begin
        range_start_shift_q <= (range_start_shift_q & ~write_mask[3:0]) | (w_data_q[3:0] & write_mask[3:0]);
        range_limit_q       <= (range_limit_q & ~write_mask[31:16]) | (w_data_q[31:16] & write_mask[31:16]);
      end
      if (write_valid && write_index == INDEX_STEP_LIMIT) begin
        step_limit_q <= (step_limit_q & ~write_mask[10:0]) | (w_data_q[10:0] & write_mask[10:0]);
      end
      if (write_valid && write_index == INDEX_SHADE) begin
        shade_q <= (shade_q & ~write_mask) | (w_data_q & write_mask);
      end
    end
  end

  assign irq               = ctrl_q[1] & (|irq_status_q);
  assign ctrl_enable       = ctrl_q[0];
  assign repeat_command    = repeat_q;
  assign terrain_base      = terrain_base_q;
  assign terrain_pitch     = terrain_pitch_q;
  assign focal             = focal_q;
  assign inverse_focal     = inverse_focal_q;
  assign pitch_gain        = pitch_gain_q;
  assign column_step       = column_step_q;
  assign eye_offset        = eye_offset_q;
  assign range_start_shift = range_start_shift_q;
  assign range_limit       = range_limit_q;
  assign step_limit        = step_limit_q;
  assign shade             = shade_q;

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [5:0]  read_index;
  logic        read_aligned;
  logic [31:0] read_value;
  logic        read_mapped;

  assign s_axil_arready = port_active_q & ~rvalid_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = rresp_q;

  assign read_index   = s_axil_araddr[7:2];
  assign read_aligned = s_axil_araddr[1:0] == 2'b00;

  always_comb begin
    read_mapped = 1'b1;
    case (read_index)
      INDEX_ID:            read_value = IDENTITY;
      INDEX_CTRL:          read_value = {30'd0, ctrl_q};
      INDEX_CMD:           read_value = 32'd0;
      INDEX_STATUS:        read_value = {4'd0, pose_id, 13'd0, repeat_held, pose_held, busy};
      INDEX_IRQ_STATUS:    read_value = {30'd0, irq_status_q};
      INDEX_FRAME_COUNT:   read_value = frame_count_q;
      INDEX_STEP_COUNT:    read_value = step_count;
      INDEX_MARCH_CYCLES:  read_value = march_cycles;
      INDEX_TERRAIN_BASE:  read_value = {terrain_base_q, 4'd0};
      INDEX_TERRAIN_PITCH: read_value = {16'd0, terrain_pitch_q, 4'd0};
      INDEX_FOCAL:         read_value = {16'd0, focal_q};
      INDEX_INV_FOCAL:     read_value = {16'd0, inverse_focal_q};
      INDEX_PITCH_GAIN:    read_value = {16'd0, pitch_gain_q};
      INDEX_COLUMN_STEP:   read_value = {16'd0, column_step_q};
      INDEX_EYE_OFFSET:    read_value = {16'd0, eye_offset_q};
      INDEX_RANGE:         read_value = {range_limit_q, 12'd0, range_start_shift_q};
      INDEX_STEP_LIMIT:    read_value = {21'd0, step_limit_q};
      INDEX_SHADE:         read_value = shade_q;
      default: begin
        read_value  = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_lite or negedge port_rst_n) begin
    if (!port_rst_n) begin
      rvalid_q <= 1'b0;
      rdata_q  <= '0;
      rresp_q  <= RESPONSE_OKAY;
    end else if (s_axil_arvalid && s_axil_arready) begin
      rvalid_q <= 1'b1;
      rdata_q  <= read_aligned ? read_value : 32'd0;
      rresp_q  <= (read_aligned && read_mapped) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (s_axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

endmodule
