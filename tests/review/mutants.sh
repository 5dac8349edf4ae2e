#!/bin/bash
# Search review mutants
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/review}
cd "$root"
[ -d "$out/cases" ] || python3 tests/review/make_review_cases.py "$out/cases" || exit 1

# Name, file, edit, cases; each edit is applied to a copy of the RTL in the build folder. The arbiter mutant
# gives a same-round clash to the other list, which changes cycles but no result, so only the arbitration check
# can catch it.
mutants=(
  "tie_equal|tmr_list_search.sv|s/(cost < best_cost)/(cost <= best_cost)/|ties"
  "range_high|tmr_sequencer.sv|s/17'sd32767 - /17'sd32768 - /|edge"
  "phase_swap|tmr_along_filter.sv|s/2'd1: begin/2'd9: begin/;s/2'd3: begin/2'd1: begin/;s/2'd9: begin/2'd3: begin/|phases"
  "revisit_off|tmr_round_planner.sv|s/diamond_in_range \& ~diamond_revisit/diamond_in_range/|ranges"
  "arbiter_swap|tmr_sequencer.sv|s/winner = favour;/winner = ~favour;/|edge,phases,ranges,ties,stream"
)

status=0
arbiter_caught=0
for mutant in "${mutants[@]}"; do
  IFS='|' read -r name file edit case <<< "$mutant"
  folder="$out/mutants/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  sed -i "$edit" "$folder/rtl/$file"

  # Refuse an edit that changed nothing
  if cmp -s "rtl/$file" "$folder/rtl/$file"; then
    echo "review: FAIL mutant $name: the edit did not apply"
    status=1
    continue
  fi
  files=$(python3 -c "import json; print(' '.join('$folder/rtl/' + f[4:] for f in json.load(open('design.json'))['files']))")
  /usr/local/bin/iverilog -g2012 -o "$folder/sim.vvp" -s search_review_tb $files models/fakeram7_64x256.sv \
    models/fakeregfile_128x64.sv tests/review/search_review_tb.sv 2>&1 | grep -v "sorry: constant selects"
  for one in ${case//,/ }; do
    while [ "$(jobs -r | wc -l)" -ge 4 ]; do sleep 1; done
    echo "review: running mutant $name on $one"
    /usr/local/bin/vvp -n "$folder/sim.vvp" +case="$out/cases/$one" > "$folder/$one.log" 2>&1 &
  done
done
wait

# Report which check each mutant tripped, and its cycles against the unchanged RTL's where that run exists
for mutant in "${mutants[@]}"; do
  IFS='|' read -r name file edit case <<< "$mutant"
  for one in ${case//,/ }; do
    log="$out/mutants/$name/$one.log"
    [ -f "$log" ] || continue
    results=$(grep -o "results and protocol [A-Z]*" "$log" | awk '{print $4}')
    arbitration=$(grep -o "arbitration rule [A-Z]*" "$log" | awk '{print $3}')
    first=$(grep -m1 "FAIL result\|FAIL list" "$log" | sed 's/^review: //')
    cycles=$(grep -o "[0-9]* cycles$" "$log" | tail -1)
    unchanged=$(grep -o "[0-9]* cycles$" "$out/logs/$one.log" 2>/dev/null | tail -1)
    printf "review: mutant %-13s %-7s results %-5s arbitration %-5s %s (unchanged RTL %s); %s\n" "$name" "$one" \
      "${results:-NONE}" "${arbitration:-NONE}" "$cycles" "${unchanged:-not run}" "${first:-no result miss}"

    # Every mutant but the arbiter's must fail the result checks, and the arbiter's the arbitration check
    if [ "$name" != arbiter_swap ] && [ "$results" != FAIL ]; then
      echo "review: FAIL mutant $name was not caught on $one"
      status=1
    fi
    if [ "$name" = arbiter_swap ] && [ "$arbitration" = FAIL ]; then
      arbiter_caught=1
    fi
  done
done
if [ $arbiter_caught -eq 0 ]; then
  echo "review: FAIL mutant arbiter_swap was not caught by the arbitration check on any case"
  status=1
fi
exit $status
