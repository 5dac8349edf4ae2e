// Result port
module tmr_result
  import tmr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  output logic        wake,

  input  logic        result_valid,
  output logic        result_ready,
  input  result_t     result,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // Handshakes
  logic free;
  logic offered;
  logic second;
  logic take;
  logic beat_taken;

  assign result_ready = free & enable & ~reset;
  assign take = result_valid & result_ready;
  assign res_valid = offered & ~reset;
  assign beat_taken = res_valid & res_ready;

  // Offer beat 0, then beat 1, then take the next result
  always_ff @(posedge clk)
    if (reset) begin
      free <= 1'b1;
      offered <= 1'b0;
      second <= 1'b0;
    end
    else if (take) begin
      free <= 1'b0;
      offered <= 1'b1;
      second <= 1'b0;
    end
    else if (beat_taken) begin
      free <= second;
      offered <= ~second;
      second <= ~second;
    end

  // Beat 1 fields, held while beat 0 is offered
  logic [7:0]  tag;
  logic [1:0]  band_error;
  logic [1:0]  refined;
  logic [16:0] cost1;
  logic [16:0] cost0;

  always_ff @(posedge clk)
    if (take) begin
      tag <= result.tag;
      band_error <= result.band_error;
      refined <= result.refined;
      cost1 <= result.cost1;
      cost0 <= result.cost0;
    end

  // Output register
  always_ff @(posedge clk)
    if (take)
      res_data <= {result.vector1_y, result.vector1_x, result.vector0_y, result.vector0_x};
    else if (beat_taken & ~second)
      res_data <= {tag, 12'd0, band_error, refined, 6'd0, cost1, cost0};

  // Clock request
  assign wake = result_valid | offered;

endmodule
