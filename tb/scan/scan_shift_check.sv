// ============================================================================
// scan_shift_check.sv         Scan shift stimulus and chain output check
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS          = 4,
  parameter int LENGTH [CHAINS] = '{default: 1},
  parameter bit INVERT [CHAINS] = '{default: 1'b0}
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real         PERIOD  = 40.0;
  localparam int          OPENING = 32;
  localparam int          TAIL    = 64;

  // Long runs of 0 and of 1 come first, so that every reset flop holds a 0
  // for several cycles and every flop sees both values before the random part.
  localparam bit [OPENING-1:0] OPENING_BITS = 32'b0000_0000_1111_1111_0000_1111_0011_0101;

  // ==========================================================================
  // Clock
  // ==========================================================================
  initial clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // An unpacked array of dynamic arrays read back as zeros in Verilator once
  // CHAINS was overridden, so the patterns are one dynamic array of words.
  logic [CHAINS-1:0] stream [];
  int                compared [CHAINS];
  int                ones [CHAINS];
  int                errors [CHAINS];
  int                first_error [CHAINS];

  initial begin
    int longest;
    int cycles;
    int failed;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (LENGTH[c] > longest) longest = LENGTH[c];
    end
    cycles = 2 * longest + OPENING + TAIL;

    // Patterns
    stream = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t < OPENING) begin
          stream[t][c] = OPENING_BITS[OPENING-1-t];
        end else begin
          stream[t][c] = 1'($urandom_range(0, 1));
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      compared[c]    = 0;
      ones[c]        = 0;
      errors[c]      = 0;
      first_error[c] = -1;
    end

    // Sample each output before the next bit goes in, half a cycle from the
    // edges; the bit driven at cycle t leaves chain c at cycle t + LENGTH[c].
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c]) begin
          compared[c]++;
          ones[c] += int'(stream[t-LENGTH[c]][c]);
          if (scan_out[c] !== (stream[t-LENGTH[c]][c] ^ INVERT[c])) begin
            errors[c]++;
            if (first_error[c] < 0) first_error[c] = t;
          end
        end
        scan_in[c] = stream[t][c];
      end
    end

    // Report, with a check that every chain saw both values at its output
    failed = 0;
    $display("%5s  %6s  %8s  %8s  %6s  %6s  %s", "Chain", "Flops", "Inverted", "Compared", "Ones", "Errors",
             "First error cycle");
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || LENGTH[c] == 0 || compared[c] < LENGTH[c] + OPENING ||
          ones[c] == 0 || ones[c] == compared[c]) begin
        failed++;
      end
      $display("%5d  %6d  %8s  %8d  %6d  %6d  %0d", c, LENGTH[c], INVERT[c] ? "yes" : "no",
               compared[c], ones[c], errors[c], first_error[c]);
    end
    if (failed == 0) begin
      $display("PASS scan_shift: %0d chains, %0d cycles at %0.0f ns", CHAINS, cycles, PERIOD);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
