// Four-state reset check
`timescale 1ns/1ps
module reset_x_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_ready;
  logic         ref_ready;
  logic         rec_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [15:0]  scan_out;
  int           unknown = 0;

  agartala_tmr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (1'b0),
    .cmd_ready (cmd_ready),
    .cmd_data  (64'd0),
    .ref_valid (1'b0),
    .ref_ready (ref_ready),
    .ref_data  (256'd0),
    .ref_last  (1'b0),
    .rec_valid (1'b0),
    .rec_ready (rec_ready),
    .rec_data  (64'd0),
    .rec_last  (1'b0),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .res_data  (res_data),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  always #0.421 clk = ~clk;

  // Check the control outputs on every edge from the reset's arrival on
  task automatic check(input string phase);
    if ((^{cmd_ready, ref_ready, rec_ready, res_valid, scan_out}) === 1'bx) begin
      $display("unknown control output %s: cmd_ready %b ref_ready %b rec_ready %b res_valid %b scan_out %h",
               phase, cmd_ready, ref_ready, rec_ready, res_valid, scan_out);
      unknown++;
    end
  endtask

  initial begin
    $display("reset held low for 4 cycles from an unknown state");
    repeat (2) @(posedge clk);
    repeat (2) begin
      @(posedge clk);
      #0.1 check("in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset released, checking 32 cycles");
    repeat (32) begin
      @(posedge clk);
      #0.1 check("after reset");
    end
    if (unknown == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
