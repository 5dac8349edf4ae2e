#!/usr/bin/env bash
# Equivalence proof of mutant 90
set -uo pipefail
cd "$(dirname "$0")"
root=$(cd ../.. && pwd)
build=$root/build/formal/mutant90
mkdir -p "$build"
export TMPDIR=/tmp
limit=${LIMIT:-7200}
failed=0

# Make the mutated copies in the build folder
for mutant in 90 94 99; do
  python3 make_mutant.py "$mutant" "$build/mutant$mutant/tmr_list_search_mutant.sv" --source "$root/rtl/tmr_list_search.sv" \
    || { echo "MUTANT 90 PROOF FAIL: mutant $mutant not made"; exit 1; }
done

# Run one sby task and compare its status with the expected one
run() {
  local config=$1 task=$2 expected=$3
  local directory=$build/${config}_$task
  echo "mutant 90: $config $task, expecting $expected"
  timeout "$limit" sby -f -d "$directory" "$config.sby" "$task" > "$build/${config}_$task.out" 2>&1
  local status seconds
  read -r status _ seconds < "$directory/status" 2>/dev/null || { status=NONE; seconds=0; }
  [ -s "$directory/status" ] || status=TIMEOUT
  grep -h "summary:\|DONE" "$build/${config}_$task.out" | sed 's/^SBY [0-9:]* \[[^]]*\] /    /' | grep -v "Elapsed process"
  if [ "$status" = "$expected" ]; then
    echo "mutant 90: $config $task $status as expected ($seconds s)"
  else
    echo "mutant 90: $config $task $status, expected $expected ($seconds s)"
    failed=1
  fi
}

# Show that the miter sees mutants that the bench kills, and that it needs the assumption
run list_search mutant94 FAIL
run list_search mutant99 FAIL
run list_search mutant90_free FAIL
run list_search mutant90_cover PASS

# Prove the survivor equivalent in the list search, given the plan age at a round's end
run list_search mutant90 PASS

# Show that the plan age check fails with costs that need not wait for their candidates
run environment free_cost FAIL
run environment free_cost_lemmas FAIL

# Show that a round's end is reached with the same signals free, then prove the plan age there
run environment reach_lemmas FAIL
run environment lemmas PASS

# Check the whole design with fewer signals free for a bounded number of cycles, and find its first round's end
run environment bounded PASS
run environment reach FAIL

if [ "$failed" = 0 ]; then
  echo "MUTANT 90 PROOF PASS"
else
  echo "MUTANT 90 PROOF FAIL"
  exit 1
fi
