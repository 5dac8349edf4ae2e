// Check the plan age in every list search
bind tmr_list_search plan_age_check #(.MODE ("assert")) u_plan_age_check (
  .round_end      (round_end),
  .last_plan_good (last_plan_good)
);
