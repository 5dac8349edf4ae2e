// Next search round
module tmr_round_planner (
  input  logic              clk,

  input  logic signed [5:0] centre_x,
  input  logic signed [5:0] centre_y,
  input  logic [2:0]        round,
  input  logic [1:0]        rounds,
  input  logic [1:0]        finest,
  input  logic signed [5:0] low_x,
  input  logic signed [5:0] high_x,
  input  logic signed [5:0] low_y,
  input  logic signed [5:0] high_y,

  output logic [2:0]        next_round,
  output logic signed [5:0] next_centre_x,
  output logic signed [5:0] next_centre_y,
  output logic [8:0]        next_mask,
  output logic signed [5:0] first_x,
  output logic signed [5:0] first_y
);

  localparam logic [2:0] ROUND_START = 3'd0;
  localparam logic [2:0] ROUND_DIAMOND = 3'd1;
  localparam logic [2:0] ROUND_INTEGER = 3'd2;
  localparam logic [2:0] ROUND_HALF = 3'd3;
  localparam logic [2:0] ROUND_QUARTER = 3'd4;
  localparam logic [2:0] ROUND_DONE = 3'd5;

  // Check the centre's room toward each limit, in 7 bits so that no sum wraps
  function automatic logic fits_above(logic signed [5:0] position, logic signed [5:0] limit, logic signed [6:0] offset);
    return 7'(position) + offset <= 7'(limit);
  endfunction

  function automatic logic fits_below(logic signed [5:0] position, logic signed [5:0] limit, logic signed [6:0] offset);
    return 7'(position) - offset >= 7'(limit);
  endfunction

  // Cross step of the cross round that follows
  logic signed [6:0] step;

  always_comb
    case (round)
      ROUND_INTEGER: step = 7'sd2;
      ROUND_HALF: step = 7'sd1;
      default: step = 7'sd4;
    endcase

  // Diamond offsets that stay in range
  logic [7:0] diamond_in_range;

  always_comb begin
    diamond_in_range[0] = fits_below(centre_y, low_y, 7'sd8);
    diamond_in_range[1] = fits_above(centre_x, high_x, 7'sd4) & fits_below(centre_y, low_y, 7'sd4);
    diamond_in_range[2] = fits_above(centre_x, high_x, 7'sd8);
    diamond_in_range[3] = fits_above(centre_x, high_x, 7'sd4) & fits_above(centre_y, high_y, 7'sd4);
    diamond_in_range[4] = fits_above(centre_y, high_y, 7'sd8);
    diamond_in_range[5] = fits_below(centre_x, low_x, 7'sd4) & fits_above(centre_y, high_y, 7'sd4);
    diamond_in_range[6] = fits_below(centre_x, low_x, 7'sd8);
    diamond_in_range[7] = fits_below(centre_x, low_x, 7'sd4) & fits_below(centre_y, low_y, 7'sd4);
  end

  // Diamond offsets that revisit the start or the first diamond. The second diamond is centred on a point of the
  // first, and around point k it revisits three points if k is on an axis and five if it is a diagonal.
  logic [7:0] diamond_point;
  logic [7:0] diamond_revisit;

  always_comb begin
    diamond_point[0] = (centre_x == 6'sd0) & (centre_y == -6'sd8);
    diamond_point[1] = (centre_x == 6'sd4) & (centre_y == -6'sd4);
    diamond_point[2] = (centre_x == 6'sd8) & (centre_y == 6'sd0);
    diamond_point[3] = (centre_x == 6'sd4) & (centre_y == 6'sd4);
    diamond_point[4] = (centre_x == 6'sd0) & (centre_y == 6'sd8);
    diamond_point[5] = (centre_x == -6'sd4) & (centre_y == 6'sd4);
    diamond_point[6] = (centre_x == -6'sd8) & (centre_y == 6'sd0);
    diamond_point[7] = (centre_x == -6'sd4) & (centre_y == -6'sd4);
    diamond_revisit = 8'd0;
    for (int k = 0; k < 8; k++)
      if (diamond_point[k])
        diamond_revisit = (k % 2 == 0) ? 8'(16'b0011_1000_0011_1000 >> (8 - k)) : 8'(16'b1111_1000_1111_1000 >> (9 - k));
  end

  // Cross offsets that stay in range
  logic [3:0] cross_in_range;

  always_comb begin
    cross_in_range[0] = fits_below(centre_y, low_y, step);
    cross_in_range[1] = fits_above(centre_x, high_x, step);
    cross_in_range[2] = fits_above(centre_y, high_y, step);
    cross_in_range[3] = fits_below(centre_x, low_x, step);
  end

  // First stage register
  logic [7:0]        diamond_allowed;
  logic [3:0]        cross_allowed;
  logic              want_diamond;
  logic [2:0]        held_round;
  logic signed [5:0] held_x;
  logic signed [5:0] held_y;

  always_ff @(posedge clk) begin
    diamond_allowed <= diamond_in_range & ~diamond_revisit;
    cross_allowed <= cross_in_range;
    want_diamond <= (round == ROUND_START) & (rounds == 2'd2) & ((centre_x != 6'sd0) | (centre_y != 6'sd0));
    held_round <= round;
    held_x <= centre_x;
    held_y <= centre_y;
  end

  // Choose the round. A second diamond with every point skipped falls through to the integer cross.
  logic [2:0] chosen_round;
  logic [8:0] mask;

  always_comb begin
    case (held_round)
      ROUND_START: chosen_round = (want_diamond & (diamond_allowed != 8'd0)) ? ROUND_DIAMOND : ROUND_INTEGER;
      ROUND_DIAMOND: chosen_round = ROUND_INTEGER;
      ROUND_INTEGER: chosen_round = (finest != 2'd0) ? ROUND_HALF : ROUND_DONE;
      ROUND_HALF: chosen_round = (finest == 2'd2) ? ROUND_QUARTER : ROUND_DONE;
      default: chosen_round = ROUND_DONE;
    endcase
    if (chosen_round == ROUND_DIAMOND)
      mask = {diamond_allowed, 1'b0};
    else if (chosen_round == ROUND_DONE)
      mask = 9'd0;
    else
      mask = {4'd0, cross_allowed, 1'b0};
  end

  // Take the first offset of the round
  logic [3:0]        first_index;
  logic signed [5:0] offset_x;
  logic signed [5:0] offset_y;

  always_comb begin
    first_index = 4'd0;
    for (int i = 8; i >= 1; i--)
      if (mask[i])
        first_index = 4'(i);
  end

  tmr_round_offset u_offset (
    .round (chosen_round),
    .index (first_index),
    .x     (offset_x),
    .y     (offset_y)
  );

  // Second stage register
  always_ff @(posedge clk) begin
    next_round <= chosen_round;
    next_centre_x <= held_x;
    next_centre_y <= held_y;
    next_mask <= mask & ~(9'd1 << first_index);
    first_x <= held_x + offset_x;
    first_y <= held_y + offset_y;
  end

endmodule
