// Search of one list
module tmr_list_search
  import tmr_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                prepare,
  input  logic                start,
  input  logic [1:0]          rounds,
  input  logic [1:0]          finest,
  input  logic [15:0]         start_x,
  input  logic [15:0]         start_y,
  input  logic signed [5:0]   low_x,
  input  logic signed [5:0]   high_x,
  input  logic signed [5:0]   low_y,
  input  logic signed [5:0]   high_y,

  output logic                searching,
  output logic                done,
  output logic [2:0]          round,

  output logic                candidate_valid,
  input  logic                candidate_ready,
  output logic signed [5:0]   candidate_x,
  output logic signed [5:0]   candidate_y,

  input  logic                cost_valid,
  input  logic [16:0]         cost,
  input  logic signed [5:0]   cost_x,
  input  logic signed [5:0]   cost_y,

  output logic [15:0]         result_x,
  output logic [15:0]         result_y,
  output logic [16:0]         result_cost
);

  localparam logic [2:0] ROUND_START = 3'd0;
  localparam logic [2:0] ROUND_DONE = 3'd5;

  // Filter the first diamond by range here, since later rounds come filtered from the planner
  logic [8:0] start_allowed;

  assign start_allowed[0] = 1'b1;
  assign start_allowed[1] = low_y <= -6'sd8;
  assign start_allowed[2] = (high_x >= 6'sd4) & (low_y <= -6'sd4);
  assign start_allowed[3] = high_x >= 6'sd8;
  assign start_allowed[4] = (high_x >= 6'sd4) & (high_y >= 6'sd4);
  assign start_allowed[5] = high_y >= 6'sd8;
  assign start_allowed[6] = (low_x <= -6'sd4) & (high_y >= 6'sd4);
  assign start_allowed[7] = low_x <= -6'sd8;
  assign start_allowed[8] = (low_x <= -6'sd4) & (low_y <= -6'sd4);

  // Round state
  logic signed [5:0] centre_x;
  logic signed [5:0] centre_y;
  logic [8:0]        mask;
  logic [3:0]        in_flight;
  logic              waiting;

  // Best so far, and its vector
  logic signed [5:0] best_x;
  logic signed [5:0] best_y;
  logic [16:0]       best_cost;
  logic [15:0]       best_vector_x;
  logic [15:0]       best_vector_y;

  // Last candidate pushed
  logic signed [5:0] last_x;
  logic signed [5:0] last_y;

  // Plans for the next round, centred on the best and on the last candidate
  logic [2:0]        best_plan_round;
  logic signed [5:0] best_plan_centre_x;
  logic signed [5:0] best_plan_centre_y;
  logic [8:0]        best_plan_mask;
  logic signed [5:0] best_plan_first_x;
  logic signed [5:0] best_plan_first_y;
  logic [2:0]        last_plan_round;
  logic signed [5:0] last_plan_centre_x;
  logic signed [5:0] last_plan_centre_y;
  logic [8:0]        last_plan_mask;
  logic signed [5:0] last_plan_first_x;
  logic signed [5:0] last_plan_first_y;

  tmr_round_planner u_best_planner (
    .clk           (clk),
    .centre_x      (best_x),
    .centre_y      (best_y),
    .round         (round),
    .rounds        (rounds),
    .finest        (finest),
    .low_x         (low_x),
    .high_x        (high_x),
    .low_y         (low_y),
    .high_y        (high_y),
    .next_round    (best_plan_round),
    .next_centre_x (best_plan_centre_x),
    .next_centre_y (best_plan_centre_y),
    .next_mask     (best_plan_mask),
    .first_x       (best_plan_first_x),
    .first_y       (best_plan_first_y)
  );

  tmr_round_planner u_last_planner (
    .clk           (clk),
    .centre_x      (last_x),
    .centre_y      (last_y),
    .round         (round),
    .rounds        (rounds),
    .finest        (finest),
    .low_x         (low_x),
    .high_x        (high_x),
    .low_y         (low_y),
    .high_y        (high_y),
    .next_round    (last_plan_round),
    .next_centre_x (last_plan_centre_x),
    .next_centre_y (last_plan_centre_y),
    .next_mask     (last_plan_mask),
    .first_x       (last_plan_first_x),
    .first_y       (last_plan_first_y)
  );

  // A plan is good once its inputs have held for the planner's two stages
  logic [1:0] best_plan_age;
  logic [1:0] last_plan_age;
  logic       best_plan_good;
  logic       last_plan_good;

  assign best_plan_good = best_plan_age == 2'd2;
  assign last_plan_good = last_plan_age == 2'd2;

  // Queue the start candidate while the template is still awaited, so that its first read can issue at the start
  logic primed;
  logic prime_push;

  assign prime_push = prepare & ~start & ~primed & ~searching;

  always_ff @(posedge clk)
    if (reset | start)
      primed <= 1'b0;
    else if (prime_push & candidate_ready)
      primed <= 1'b1;

  // Generate the next candidate of the round, from the full first round at the start
  logic              issue_searching;
  logic [2:0]        issue_round;
  logic [8:0]        issue_mask;
  logic signed [5:0] issue_centre_x;
  logic signed [5:0] issue_centre_y;
  logic [3:0]        index;
  logic signed [5:0] offset_x;
  logic signed [5:0] offset_y;

  assign issue_searching = start | (searching & ~waiting);
  assign issue_round = start ? ROUND_START : round;
  assign issue_mask = start ? ((rounds == 2'd0) ? 9'h001 : start_allowed) & {8'hff, ~primed} : (round == ROUND_START) ? mask & start_allowed : mask;
  assign issue_centre_x = start ? 6'sd0 : centre_x;
  assign issue_centre_y = start ? 6'sd0 : centre_y;

  always_comb begin
    index = 4'd0;
    for (int i = 8; i >= 0; i--)
      if (issue_mask[i])
        index = 4'(i);
  end

  tmr_round_offset u_offset (
    .round (issue_round),
    .index (index),
    .x     (offset_x),
    .y     (offset_y)
  );

  // Compare in the cycle after the cost is ready, strictly less in visiting order
  logic less;
  logic round_end;
  logic proceed;
  logic use_last;

  assign less = cost_valid & (cost < best_cost);
  assign round_end = cost_valid & (in_flight == 4'd1) & (issue_mask == 9'd0);
  assign use_last = round_end & less;
  assign proceed = (round_end & (use_last ? last_plan_good : best_plan_good)) | (waiting & best_plan_good);

  // Pick the plan, whose first candidate goes to the front end in this same cycle
  logic [2:0]        plan_round;
  logic signed [5:0] plan_centre_x;
  logic signed [5:0] plan_centre_y;
  logic [8:0]        plan_mask;
  logic signed [5:0] plan_first_x;
  logic signed [5:0] plan_first_y;
  logic              plan_push;

  always_comb
    if (use_last) begin
      plan_round = last_plan_round;
      plan_centre_x = last_plan_centre_x;
      plan_centre_y = last_plan_centre_y;
      plan_mask = last_plan_mask;
      plan_first_x = last_plan_first_x;
      plan_first_y = last_plan_first_y;
    end
    else begin
      plan_round = best_plan_round;
      plan_centre_x = best_plan_centre_x;
      plan_centre_y = best_plan_centre_y;
      plan_mask = best_plan_mask;
      plan_first_x = best_plan_first_x;
      plan_first_y = best_plan_first_y;
    end

  assign plan_push = proceed & (plan_round != ROUND_DONE);
  assign done = proceed & (plan_round == ROUND_DONE);

  // Push a candidate. The front end's queue is empty at a round's start, so the plan's push never waits.
  logic push;
  logic generate_push;

  assign generate_push = issue_searching & (issue_mask != 9'd0) & candidate_ready;
  assign candidate_valid = plan_push | prime_push | (issue_searching & (issue_mask != 9'd0));
  assign candidate_x = plan_push ? plan_first_x : prime_push ? 6'sd0 : issue_centre_x + offset_x;
  assign candidate_y = plan_push ? plan_first_y : prime_push ? 6'sd0 : issue_centre_y + offset_y;
  assign push = candidate_valid & candidate_ready;

  // Update the round state
  always_ff @(posedge clk)
    if (reset) begin
      searching <= 1'b0;
      waiting <= 1'b0;
      round <= ROUND_START;
      mask <= 9'd0;
      in_flight <= 4'd0;
    end
    else begin
      if (start) begin
        searching <= 1'b1;
        round <= ROUND_START;
      end
      else if (done)
        searching <= 1'b0;
      else if (plan_push)
        round <= plan_round;

      if (proceed)
        waiting <= 1'b0;
      else if (round_end)
        waiting <= 1'b1;

      if (plan_push)
        mask <= plan_mask;
      else if (generate_push)
        mask <= issue_mask & ~(9'd1 << index);
      else if (start)
        mask <= issue_mask;

      in_flight <= in_flight + {3'd0, push} - {3'd0, cost_valid};
    end

  always_ff @(posedge clk)
    if (start) begin
      centre_x <= 6'sd0;
      centre_y <= 6'sd0;
    end
    else if (plan_push) begin
      centre_x <= plan_centre_x;
      centre_y <= plan_centre_y;
    end

  always_ff @(posedge clk)
    if (push) begin
      last_x <= candidate_x;
      last_y <= candidate_y;
    end

  // Keep the best. The start always wins, since no cost reaches the unrefined value.
  logic [15:0] cost_vector_x;
  logic [15:0] cost_vector_y;

  assign cost_vector_x = start_x + 16'(cost_x);
  assign cost_vector_y = start_y + 16'(cost_y);

  always_ff @(posedge clk)
    if (reset)
      best_cost <= COST_NONE;
    else if (start)
      best_cost <= COST_NONE;
    else if (less)
      best_cost <= cost;

  always_ff @(posedge clk)
    if (start) begin
      best_x <= 6'sd0;
      best_y <= 6'sd0;
      best_vector_x <= start_x;
      best_vector_y <= start_y;
    end
    else if (less) begin
      best_x <= cost_x;
      best_y <= cost_y;
      best_vector_x <= cost_vector_x;
      best_vector_y <= cost_vector_y;
    end

  // Age the plans
  always_ff @(posedge clk)
    if (reset | start | less | plan_push)
      best_plan_age <= 2'd0;
    else if (~best_plan_good)
      best_plan_age <= best_plan_age + 2'd1;

  always_ff @(posedge clk)
    if (reset | start | push)
      last_plan_age <= 2'd0;
    else if (~last_plan_good)
      last_plan_age <= last_plan_age + 2'd1;

  // Result from the best registers
  assign result_x = best_vector_x;
  assign result_y = best_vector_y;
  assign result_cost = best_cost;

endmodule
