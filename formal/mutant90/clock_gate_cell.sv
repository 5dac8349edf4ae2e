// Integrated clock gate cell
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  // Latch the enable while the clock is low, as in the cell's state table
  logic latched;

  always_latch
    if (!CLK)
      latched <= ENA | SE;

  assign GCLK = CLK & latched;

endmodule
