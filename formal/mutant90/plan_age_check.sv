// Plan age at a round's end
module plan_age_check #(
  parameter string MODE = "assert"
) (
  input logic round_end,
  input logic last_plan_good
);

  // Check in every step, not only at the unit's gated clock edges
  always_comb
    if (MODE == "assume")
      assume (!round_end || last_plan_good);
    else if (MODE == "assert")
      assert (!round_end || last_plan_good);
    else
      assert (!round_end);

  // Show that a round can end under the assumption
  always_comb
    cover (round_end);

endmodule
