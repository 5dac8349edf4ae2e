// Assume the plan age in the unmutated list search
bind tmr_list_search plan_age_check #(.MODE ("assume")) u_plan_age_check (
  .round_end      (round_end),
  .last_plan_good (last_plan_good)
);
