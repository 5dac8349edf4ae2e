// Search offset table
module tmr_round_offset (
  input  logic [2:0]        round,
  input  logic [3:0]        index,
  output logic signed [5:0] x,
  output logic signed [5:0] y
);

  // Round codes, as kept by the list search
  localparam logic [2:0] ROUND_START = 3'd0;
  localparam logic [2:0] ROUND_DIAMOND = 3'd1;
  localparam logic [2:0] ROUND_INTEGER = 3'd2;
  localparam logic [2:0] ROUND_HALF = 3'd3;

  // Cross step in quarter samples
  logic signed [5:0] step;

  always_comb
    case (round)
      ROUND_INTEGER: step = 6'sd4;
      ROUND_HALF: step = 6'sd2;
      default: step = 6'sd1;
    endcase

  // Offset 0 is the start. Offsets 1 to 8 walk the diamond and 1 to 4 the cross, clockwise from the top.
  always_comb
    if ((round == ROUND_START) | (round == ROUND_DIAMOND))
      case (index)
        4'd1: {x, y} = {6'sd0, -6'sd8};
        4'd2: {x, y} = {6'sd4, -6'sd4};
        4'd3: {x, y} = {6'sd8, 6'sd0};
        4'd4: {x, y} = {6'sd4, 6'sd4};
        4'd5: {x, y} = {6'sd0, 6'sd8};
        4'd6: {x, y} = {-6'sd4, 6'sd4};
        4'd7: {x, y} = {-6'sd8, 6'sd0};
        4'd8: {x, y} = {-6'sd4, -6'sd4};
        default: {x, y} = {6'sd0, 6'sd0};
      endcase
    else
      case (index)
        4'd1: {x, y} = {6'sd0, -step};
        4'd2: {x, y} = {step, 6'sd0};
        4'd3: {x, y} = {6'sd0, step};
        4'd4: {x, y} = {-step, 6'sd0};
        default: {x, y} = {6'sd0, 6'sd0};
      endcase

endmodule
