// Scan shift testbench
`timescale 1ns/10ps
module scan_shift_tb;

  // Chain lengths and inversions traced from the netlist
  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = LONGEST + 100;
  localparam int CYCLES = PATTERN_BITS + LONGEST;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  bit                pattern [CHAINS][PATTERN_BITS];
  int                wrong [CHAINS];
  int                first_wrong [CHAINS];
  logic              first_seen [CHAINS];
  int                failed = 0;

  // Hold shift mode with reset released
  agartala_tmr dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clock of 200 MHz
  always #2.5 clk = ~clk;

  initial begin
    logic [30:0] lfsr;
    int          length;
    logic        expected;

    // Fill each chain's pattern from its own LFSR seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h2545f491 ^ (31'(chain) * 31'h01000193);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
      wrong[chain] = 0;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits, %0d cycles",
             CHAINS, LONGEST, PATTERN_BITS, CYCLES);

    // Check the outputs, then drive the next bit, on each falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = LENGTHS[32*chain +: 32];
        if (cycle >= length && cycle - length < PATTERN_BITS) begin
          expected = pattern[chain][cycle - length] ^ INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle - length;
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 250 == 249)
        $display("scan shift: cycle %0d of %0d", cycle + 1, CYCLES);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = LENGTHS[32*chain +: 32];
      if (length == 0 || wrong[chain] > 0) begin
        failed++;
        if (wrong[chain] > 0)
          $display("chain %2d: %0d flops, %0s, FAIL, %0d of %0d bits wrong, first bit %0d read %b",
                   chain, length, INVERTS[chain] ? "inverting" : "non-inverting", wrong[chain], PATTERN_BITS,
                   first_wrong[chain], first_seen[chain]);
        else
          $display("chain %2d: no flops traced, FAIL", chain);
      end else begin
        $display("chain %2d: %0d flops, %0s, pass", chain, length, INVERTS[chain] ? "inverting" : "non-inverting");
      end
    end
    $display("scan shift: simulation %0s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
