// List search against its mutant
module list_search_miter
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
  input  logic                candidate_ready,
  input  logic                cost_valid,
  input  logic [16:0]         cost,
  input  logic signed [5:0]   cost_x,
  input  logic signed [5:0]   cost_y
);

  // Outputs of both copies
  logic              searching [2];
  logic              done [2];
  logic [2:0]        round [2];
  logic              candidate_valid [2];
  logic signed [5:0] candidate_x [2];
  logic signed [5:0] candidate_y [2];
  logic [15:0]       result_x [2];
  logic [15:0]       result_y [2];
  logic [16:0]       result_cost [2];

  tmr_list_search u_original (
    .clk, .reset, .prepare, .start, .rounds, .finest, .start_x, .start_y, .low_x, .high_x, .low_y, .high_y,
    .searching       (searching[0]),
    .done            (done[0]),
    .round           (round[0]),
    .candidate_valid (candidate_valid[0]),
    .candidate_ready,
    .candidate_x     (candidate_x[0]),
    .candidate_y     (candidate_y[0]),
    .cost_valid, .cost, .cost_x, .cost_y,
    .result_x        (result_x[0]),
    .result_y        (result_y[0]),
    .result_cost     (result_cost[0])
  );

  tmr_list_search_mutant u_mutant (
    .clk, .reset, .prepare, .start, .rounds, .finest, .start_x, .start_y, .low_x, .high_x, .low_y, .high_y,
    .searching       (searching[1]),
    .done            (done[1]),
    .round           (round[1]),
    .candidate_valid (candidate_valid[1]),
    .candidate_ready,
    .candidate_x     (candidate_x[1]),
    .candidate_y     (candidate_y[1]),
    .cost_valid, .cost, .cost_x, .cost_y,
    .result_x        (result_x[1]),
    .result_y        (result_y[1]),
    .result_cost     (result_cost[1])
  );

  // Compare every output in every cycle, valid or not
  always_comb begin
    assert (searching[0] == searching[1]);
    assert (done[0] == done[1]);
    assert (round[0] == round[1]);
    assert (candidate_valid[0] == candidate_valid[1]);
    assert (candidate_x[0] == candidate_x[1]);
    assert (candidate_y[0] == candidate_y[1]);
    assert (result_x[0] == result_x[1]);
    assert (result_y[0] == result_y[1]);
    assert (result_cost[0] == result_cost[1]);
  end

endmodule
