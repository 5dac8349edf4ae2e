#!/usr/bin/env python3
# List search mutants
import argparse
import pathlib
import re
import sys

# Mutants of rtl/tmr_list_search.sv, as the sign-off's mutants.csv describes them
MUTANTS = {
    # line 313: push stuck at 0 in 'reset | start | push' (survivor)
    "90": ("if (reset | start | push)\n      last_plan_age <= 2'd0;",
           "if (reset | start | 1'b0)\n      last_plan_age <= 2'd0;"),
    # line 310: bit 0 of a constant inverted in 'best_plan_age + 2'd1' (caught by test=vectors)
    "94": ("best_plan_age <= best_plan_age + 2'd1;",
           "best_plan_age <= best_plan_age + 2'd0;"),
    # line 310: best_plan_good stuck at 1 as the condition of the increment (caught by test=vectors)
    "99": ("else if (~best_plan_good)\n      best_plan_age <= best_plan_age + 2'd1;",
           "else if (~1'b1)\n      best_plan_age <= best_plan_age + 2'd1;"),
}

parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("output")
parser.add_argument("--source", default="rtl/tmr_list_search.sv")
arguments = parser.parse_args()

text = pathlib.Path(arguments.source).read_text()
before, after = MUTANTS[arguments.mutant]

# Refuse a source where the change does not match exactly once
count = text.count(before)
if count != 1:
    sys.exit(f"make_mutant: FAIL, mutant {arguments.mutant} matches {count} places in {arguments.source}")

# Apply the change and rename the module, so that both copies can be read together
mutated = text.replace(before, after)
mutated, renamed = re.subn(r"^module tmr_list_search\b", "module tmr_list_search_mutant", mutated, flags=re.M)
if renamed != 1:
    sys.exit(f"make_mutant: FAIL, no module tmr_list_search in {arguments.source}")

output = pathlib.Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(mutated)
print(f"make_mutant: mutant {arguments.mutant} written to {output}")
