// Fail at the first round's end in every list search, to show that one is reached
bind tmr_list_search plan_age_check #(.MODE ("reach")) u_plan_age_check (
  .round_end      (round_end),
  .last_plan_good (last_plan_good)
);
