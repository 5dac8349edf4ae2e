// Reset synchronizer
module tmr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic sample;
  logic synchronized;

  // Sample both edges of the pin; plain flops keep the assertion off asynchronous paths
  always_ff @(posedge clk) begin
    sample <= ~rst_n;
    synchronized <= sample;
  end

  // Take the pin directly in test mode
  assign reset = scan_mode ? ~rst_n : synchronized;

endmodule
