// ============================================================================
// clock_gate_cell.sv          Simulation model of the sg13g2_slgcp_1 gate
// ============================================================================
`timescale 1ns / 1ps

// The cell's Liberty view has no function, so read_liberty leaves it out
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
