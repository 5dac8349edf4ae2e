// Inputs as the integration guide allows them
module legal_inputs (
  input logic clk,
  input logic rst_n,
  input logic scan_mode
);

  // Count the cycles that rst_n has been low, up to the required 4
  logic [2:0] low_cycles = 3'd0;

  always_ff @(posedge clk)
    low_cycles <= rst_n ? 3'd0 : (low_cycles == 3'd4) ? 3'd4 : low_cycles + 3'd1;

  // Hold scan_mode low and rst_n low for at least 4 cycles, and leave scan_en free
  always_comb begin
    assume (!scan_mode);
    if (rst_n && (low_cycles != 3'd0))
      assume (low_cycles == 3'd4);
  end

endmodule

bind agartala_tmr legal_inputs u_legal_inputs (.clk, .rst_n, .scan_mode);
