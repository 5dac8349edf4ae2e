// Candidate tokens of the search engine
module search_lemmas (
  input logic       sequencer_enable,
  input logic       sad_enable,
  input logic [1:0] state,
  input logic [2:0] reserved,

  // List searches
  input logic [3:0] in_flight [2],
  input logic       searching [2],
  input logic       waiting [2],
  input logic [1:0] last_plan_age [2],
  input logic       candidate_valid [2],
  input logic       start [2],
  input logic       primed [2],
  input logic [1:0] pending,

  // Front ends
  input logic       front_end_enable [2],
  input logic [1:0] count [2],
  input logic [1:0] step [2],
  input logic       fractional [2],
  input logic       issued_valid [2],
  input logic       issued_beat [2],
  input logic       issued_last [2],
  input logic       held_valid [2],
  input logic       held_beat [2],
  input logic       held_last [2],
  input logic       pair_valid [2],
  input logic       pair_beat [2],
  input logic       pair_last [2],

  // SAD array, stages a to f and the cost
  input logic [6:0] sad_valid,
  input logic [6:0] sad_last,
  input logic [6:0] sad_list
);

  localparam logic [1:0] STATE_SEARCH = 2'd1;

  // Last beats, one for each candidate past its front end's queue, by stage from the queue
  logic [9:0] token [2];
  logic [9:0] entry [2];
  logic [4:0] tokens [2];

  always_comb
    for (int list = 0; list < 2; list++) begin
      entry[list][0] = issued_valid[list];
      entry[list][1] = held_valid[list];
      entry[list][2] = pair_valid[list];
      token[list][0] = issued_valid[list] & issued_beat[list] & issued_last[list];
      token[list][1] = held_beat[list] & held_last[list];
      token[list][2] = pair_beat[list] & pair_last[list];
      for (int stage = 0; stage < 7; stage++) begin
        entry[list][3 + stage] = sad_valid[stage] & (sad_list[stage] == list[0]);
        token[list][3 + stage] = sad_valid[stage] & sad_last[stage] & (sad_list[stage] == list[0]);
      end
      tokens[list] = 5'(count[list]);
      for (int stage = 0; stage < 10; stage++)
        tokens[list] += 5'(token[list][stage]);
    end

  // Beat issues that a front end in mid-segment still owes, by cycle from now
  logic [2:0] owed [2];

  always_comb
    for (int list = 0; list < 2; list++)
      for (int ahead = 0; ahead < 3; ahead++)
        owed[list][ahead] = (step[list] != 2'd0) & (count[list] != 2'd0) & (fractional[list] ?
          ((32'(step[list]) + ahead == 2) | (32'(step[list]) + ahead == 3)) : (32'(step[list]) + ahead == 1));

  always_comb
    for (int list = 0; list < 2; list++) begin
      // Queue and segment state
      assert (count[list] != 2'd3);
      assert ((count[list] != 2'd0) || (step[list] == 2'd0));
      assert (fractional[list] || (step[list] <= 2'd1));
      assert (!held_beat[list] || held_valid[list]);
      assert (!pair_beat[list] || pair_valid[list]);

      // Count every candidate pushed and not yet costed. A reset that reaches a front end but not the gated
      // sequencer can take a primed start candidate from the queue and leave it in in_flight, and then the list
      // holds no candidate until it searches.
      assert ((5'(in_flight[list]) == tokens[list]) || (5'(in_flight[list]) == tokens[list] + 5'd1));
      assert ((5'(in_flight[list]) == tokens[list]) || searching[list] || ((count[list] == 2'd0) && primed[list]));

      // Every entry follows the last beat of its own candidate, which is behind it or still queued
      for (int stage = 0; stage < 10; stage++)
        assert (!entry[list][stage] || (count[list] != 2'd0) || ((token[list] & ((10'd2 << stage) - 10'd1)) != 10'd0));

      // Entries exist only while the list searches, and then its units are clocked
      assert (!(|entry[list]) || searching[list]);
      assert (!(step[list] != 2'd0) || searching[list]);
      assert (!waiting[list] || (searching[list] && (in_flight[list] == 4'd0)));
      assert (!searching[list] || (state == STATE_SEARCH));
      assert (!start[list] || !searching[list]);
      assert (searching[list] || (count[list] == 2'd0) || ((count[list] == 2'd1) && primed[list]));
      assert (!searching[list] || !pending[list]);
      assert (!candidate_valid[list] || (state == STATE_SEARCH));
      assert (!((count[list] != 2'd0) || (|entry[list][2:0])) || front_end_enable[list]);
      assert (!(entry[list][1] || entry[list][2]) || sad_enable);

      // Beats still owed are reserved
      assert ((owed[list] & ~reserved) == 3'd0);

      // A young last plan means a queued candidate or no cost yet
      assert (last_plan_age[list] != 2'd3);
      assert ((last_plan_age[list] == 2'd2) || (count[list] != 2'd0) || !token[list][9]);
    end

  always_comb begin
    assert (!(state == STATE_SEARCH) || sequencer_enable);
    assert (!(|sad_valid) || sad_enable);
    assert ((owed[0] & owed[1]) == 3'd0);
    assert (!(pair_beat[0] && pair_beat[1]));
    assert (!(held_beat[0] && held_beat[1]));
    assert (!(issued_valid[0] && issued_beat[0] && issued_valid[1] && issued_beat[1]));
  end

endmodule

bind agartala_tmr search_lemmas u_search_lemmas (
  .sequencer_enable (u_gate_sequencer.enable),
  .sad_enable       (u_gate_sad.enable),
  .state            (u_sequencer.state),
  .reserved         (u_sequencer.reserved),
  .in_flight        ('{u_sequencer.g_list[0].u_search.in_flight, u_sequencer.g_list[1].u_search.in_flight}),
  .searching        ('{u_sequencer.g_list[0].u_search.searching, u_sequencer.g_list[1].u_search.searching}),
  .waiting          ('{u_sequencer.g_list[0].u_search.waiting, u_sequencer.g_list[1].u_search.waiting}),
  .last_plan_age    ('{u_sequencer.g_list[0].u_search.last_plan_age, u_sequencer.g_list[1].u_search.last_plan_age}),
  .candidate_valid  ('{u_sequencer.g_list[0].u_search.candidate_valid, u_sequencer.g_list[1].u_search.candidate_valid}),
  .pending          (u_sequencer.pending),
  .primed           ('{u_sequencer.g_list[0].u_search.primed, u_sequencer.g_list[1].u_search.primed}),
  .start            ('{u_sequencer.g_list[0].u_search.start, u_sequencer.g_list[1].u_search.start}),
  .front_end_enable ('{u_gate_front_end0.enable, u_gate_front_end1.enable}),
  .count            ('{u_front_end0.count, u_front_end1.count}),
  .step             ('{u_front_end0.step, u_front_end1.step}),
  .fractional       ('{u_front_end0.fractional, u_front_end1.fractional}),
  .issued_valid     ('{u_front_end0.issued_valid, u_front_end1.issued_valid}),
  .issued_beat      ('{u_front_end0.issued_beat, u_front_end1.issued_beat}),
  .issued_last      ('{u_front_end0.issued_last_beat, u_front_end1.issued_last_beat}),
  .held_valid       ('{u_front_end0.held_valid, u_front_end1.held_valid}),
  .held_beat        ('{u_front_end0.held_beat, u_front_end1.held_beat}),
  .held_last        ('{u_front_end0.held_last_beat, u_front_end1.held_last_beat}),
  .pair_valid       ('{u_front_end0.pair_valid, u_front_end1.pair_valid}),
  .pair_beat        ('{u_front_end0.pair_beat, u_front_end1.pair_beat}),
  .pair_last        ('{u_front_end0.pair_last_beat, u_front_end1.pair_last_beat}),
  .sad_valid        ({u_sad.cost_offered, u_sad.f_valid, u_sad.e_valid, u_sad.d_valid, u_sad.c_valid, u_sad.b_valid, u_sad.a_valid}),
  .sad_last         ({1'b1, u_sad.f_last, u_sad.e_last, u_sad.d_last, u_sad.c_last, u_sad.b_last, u_sad.a_last}),
  .sad_list         ({u_sad.cost_list, u_sad.f_list, u_sad.e_list, u_sad.d_list, u_sad.c_list, u_sad.b_list, u_sad.a_list})
);
