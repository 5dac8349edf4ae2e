// Search sequencer
module tmr_sequencer
  import tmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  enable,
  output logic                  wake,

  input  logic                  block_valid,
  input  block_t                block,
  output logic                  block_taken,

  input  logic [1:0]            band_ready,
  input  logic [1:0]            band_error,
  input  logic [1:0]            band_buffer,
  output logic [1:0]            band_release,

  input  logic                  template_ready,
  input  logic                  template_buffer,
  output logic                  template_release,

  output logic                  result_valid,
  input  logic                  result_ready,
  output result_t               result,

  output logic [1:0]            front_end_active,
  output logic [1:0]            front_end_go,
  output logic [1:0]            front_end_buffer,
  output logic [1:0]            above_segments,
  output logic [1:0]            left_segments,
  output logic                  above_short,
  output logic                  left_short,
  output logic [1:0]            candidate_valid,
  input  logic [1:0]            candidate_ready,
  output logic [1:0][5:0]       candidate_x,
  output logic [1:0][5:0]       candidate_y,
  input  logic [1:0]            start_request,
  input  logic [1:0]            start_fractional,
  output logic [1:0]            start_grant,

  output logic                  sad_active,
  output logic                  sad_template_buffer,
  output logic [3:0]            weight,
  input  logic                  cost_valid,
  input  logic                  cost_list,
  input  logic [16:0]           cost,
  input  logic [5:0]            cost_x,
  input  logic [5:0]            cost_y
);

  // Block in progress
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_SEARCH = 2'd1;
  localparam logic [1:0] STATE_RESULT = 2'd2;

  logic [1:0]  state;
  logic        take;
  logic [7:0]  tag;
  logic [1:0]  width;
  logic [1:0]  height;
  logic        above;
  logic        left;
  logic [15:0] vector_x [2];
  logic [15:0] vector_y [2];
  logic [3:0]  block_weight;
  logic [1:0]  rounds;
  logic [1:0]  finest;
  logic signed [5:0] low_x [2];
  logic signed [5:0] high_x [2];
  logic signed [5:0] low_y [2];
  logic signed [5:0] high_y [2];

  // Offsets that keep a vector inside 16 bits, clamped beyond the search's reach of 23
  function automatic logic signed [5:0] room_up(logic [13:0] integer_part);
    logic signed [16:0] room;
    room = 17'sd32767 - $signed({integer_part[13], integer_part, 2'd0});
    return (room > 17'sd31) ? 6'sd31 : 6'(room);
  endfunction

  function automatic logic signed [5:0] room_down(logic [13:0] integer_part);
    logic signed [16:0] room;
    room = -17'sd32768 - $signed({integer_part[13], integer_part, 2'd0});
    return (room < -17'sd32) ? -6'sd32 : 6'(room);
  endfunction

  assign block_taken = block_valid & (state == STATE_IDLE) & enable & ~reset;
  assign take = block_taken;

  always_ff @(posedge clk)
    if (take) begin
      tag <= block.tag;
      width <= block.width;
      height <= block.height;
      above <= block.above;
      left <= block.left;
      vector_x[0] <= block.vector0_x;
      vector_y[0] <= block.vector0_y;
      vector_x[1] <= block.vector1_x;
      vector_y[1] <= block.vector1_y;
      block_weight <= block.weight;
      rounds <= block.rounds;
      finest <= block.finest;
      low_x[0] <= room_down(block.vector0_x[15:2]);
      high_x[0] <= room_up(block.vector0_x[15:2]);
      low_y[0] <= room_down(block.vector0_y[15:2]);
      high_y[0] <= room_up(block.vector0_y[15:2]);
      low_x[1] <= room_down(block.vector1_x[15:2]);
      high_x[1] <= room_up(block.vector1_x[15:2]);
      low_y[1] <= room_down(block.vector1_y[15:2]);
      high_y[1] <= room_up(block.vector1_y[15:2]);
    end

  // Register the buffer status near the sequencer. A release reaches these copies before the next block is
  // taken, so they never show a stale buffer.
  logic [1:0] band_ready_seen;
  logic [1:0] band_error_seen;
  logic       template_ready_seen;

  always_ff @(posedge clk)
    if (reset) begin
      band_ready_seen <= 2'd0;
      band_error_seen <= 2'd0;
      template_ready_seen <= 1'b0;
    end
    else begin
      band_ready_seen <= band_ready;
      band_error_seen <= band_error;
      template_ready_seen <= template_ready;
    end

  // Lists that still wait for their band
  logic [1:0] pending;
  logic [1:0] refined;
  logic [1:0] failed;
  logic [1:0] prepare;
  logic [1:0] start;
  logic [1:0] searching;
  logic [1:0] done;
  logic [1:0] ended;

  always_comb
    for (int list = 0; list < 2; list++) begin
      prepare[list] = (state == STATE_SEARCH) & pending[list] & band_ready_seen[list] & ~band_error_seen[list];
      start[list] = prepare[list] & template_ready_seen;
      ended[list] = (state == STATE_SEARCH) & pending[list] & band_ready_seen[list] & band_error_seen[list];
    end

  // Finish the block once no list is pending or searching and its template has been seen complete
  logic finish;
  logic [1:0] quiet;

  always_comb
    for (int list = 0; list < 2; list++)
      quiet[list] = (~pending[list] | ended[list]) & (~searching[list] | done[list]) & ~start[list];

  assign finish = (state == STATE_SEARCH) & (&quiet) & template_ready_seen;

  always_ff @(posedge clk)
    if (reset) begin
      state <= STATE_IDLE;
      pending <= 2'd0;
    end
    else begin
      case (state)
        STATE_IDLE:
          if (take) begin
            state <= searched(block) ? STATE_SEARCH : STATE_RESULT;
            pending <= {needs_band(block, 1'b1), needs_band(block, 1'b0)};
          end
        STATE_SEARCH:
          if (finish)
            state <= STATE_RESULT;
        default:
          if (result_ready)
            state <= STATE_IDLE;
      endcase
      for (int list = 0; list < 2; list++)
        if (start[list] | ended[list])
          pending[list] <= 1'b0;
    end

  always_ff @(posedge clk)
    if (reset) begin
      refined <= 2'd0;
      failed <= 2'd0;
    end
    else if (take) begin
      refined <= 2'd0;
      failed <= 2'd0;
    end
    else begin
      refined <= refined | start;
      failed <= failed | ended;
    end

  // Release each band when its search ends, and the template with the block
  assign band_release = done | ended;
  assign template_release = finish;

  // List searches
  logic [15:0] start_x [2];
  logic [15:0] start_y [2];
  logic [15:0] found_x [2];
  logic [15:0] found_y [2];
  logic [16:0] found_cost [2];
  logic [2:0]  round [2];

  for (genvar list = 0; list < 2; list++) begin : g_list
    assign start_x[list] = {vector_x[list][15:2], 2'd0};
    assign start_y[list] = {vector_y[list][15:2], 2'd0};

    tmr_list_search u_search (
      .clk             (clk),
      .reset           (reset),
      .prepare         (prepare[list]),
      .start           (start[list]),
      .rounds          (rounds),
      .finest          (finest),
      .start_x         (start_x[list]),
      .start_y         (start_y[list]),
      .low_x           (low_x[list]),
      .high_x          (high_x[list]),
      .low_y           (low_y[list]),
      .high_y          (high_y[list]),
      .searching       (searching[list]),
      .done            (done[list]),
      .round           (round[list]),
      .candidate_valid (candidate_valid[list]),
      .candidate_ready (candidate_ready[list]),
      .candidate_x     (candidate_x[list]),
      .candidate_y     (candidate_y[list]),
      .cost_valid      (cost_valid & (cost_list == list[0])),
      .cost            (cost),
      .cost_x          (cost_x),
      .cost_y          (cost_y),
      .result_x        (found_x[list]),
      .result_y        (found_y[list]),
      .result_cost     (found_cost[list])
    );
  end

  // Give each segment's beat cycles to one list. A segment reserves the cycles in which its reads complete a beat,
  // which are the first two of an integer segment and the last two of a fractional one. On a clash the list in the
  // earlier round wins, and in the same round the list that started the last segment. One list then runs its round
  // through while the other list's loop is hidden.
  logic [2:0] reserved;
  logic       favour;
  logic [3:0] pattern [2];
  logic [1:0] free;
  logic       clash;
  logic       winner;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      pattern[list] = start_fractional[list] ? 4'b1100 : 4'b0011;
      free[list] = start_request[list] & ((pattern[list] & {1'b0, reserved}) == 4'd0);
    end
    clash = (&free) & ((pattern[0] & pattern[1]) != 4'd0);
    if (round[0] != round[1])
      winner = round[1] < round[0];
    else
      winner = favour;
    start_grant[0] = free[0] & ~(clash & winner);
    start_grant[1] = free[1] & ~(clash & ~winner);
  end

  always_ff @(posedge clk)
    if (reset) begin
      reserved <= 3'd0;
      favour <= 1'b0;
    end
    else begin
      reserved <= 3'(({1'b0, reserved} | (start_grant[0] ? pattern[0] : 4'd0) | (start_grant[1] ? pattern[1] : 4'd0)) >> 1);
      if (start_grant[1])
        favour <= 1'b1;
      else if (start_grant[0])
        favour <= 1'b0;
    end

  // Front end and array setup
  always_comb
    for (int list = 0; list < 2; list++) begin
      front_end_active[list] = (pending[list] & band_ready_seen[list]) | searching[list];
      front_end_go[list] = start[list] | searching[list];
    end

  assign front_end_buffer = band_buffer;
  assign above_segments = above ? segments(width) : 2'd0;
  assign left_segments = left ? segments(height) : 2'd0;
  assign above_short = width == SIZE_8;
  assign left_short = height == SIZE_8;
  assign sad_active = |searching;
  assign sad_template_buffer = template_buffer;
  assign weight = block_weight;

  // Offer the result from registers in the cycle after the block's last compare, and hold it until taken
  assign result_valid = state == STATE_RESULT;
  assign result.tag = tag;
  assign result.band_error = failed;
  assign result.refined = refined;
  assign result.vector0_x = refined[0] ? found_x[0] : vector_x[0];
  assign result.vector0_y = refined[0] ? found_y[0] : vector_y[0];
  assign result.vector1_x = refined[1] ? found_x[1] : vector_x[1];
  assign result.vector1_y = refined[1] ? found_y[1] : vector_y[1];
  assign result.cost0 = refined[0] ? found_cost[0] : COST_NONE;
  assign result.cost1 = refined[1] ? found_cost[1] : COST_NONE;

  // Clock request
  assign wake = block_valid | (state != STATE_IDLE);

endmodule
