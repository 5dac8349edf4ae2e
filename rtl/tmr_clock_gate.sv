// Unit clock gate
module tmr_clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic wake,
  input  logic test_enable,
  output logic enable,
  output logic gated_clk
);

  // Register the enable one cycle ahead, open in reset
  always_ff @(posedge clk)
    enable <= wake | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
