#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
failed=0

# Start the function checks beside the flow
echo "ci: sign-off lock, design, bench, coverage and mutants in the background (log $out/function.log)"
signoff run signoff/agartala_tmr.toml --only lock,design,bench,coverage,mutants --out "$out/function" -j 4 \
  > "$out/function.log" 2>&1 &
function_pid=$!

# The same checks on the patched copy of ECO 1
echo "ci: ECO 1 copy, then its lock, design, bench, coverage and mutants in the background (log $out/function_eco1.log)"
eco1_pid=
if make eco1-source; then
  signoff run signoff/agartala_tmr_eco1.toml --only lock,design,bench,coverage,mutants --out "$out/function_eco1" -j 4 \
    > "$out/function_eco1.log" 2>&1 &
  eco1_pid=$!
else
  echo "ci: the ECO 1 patch does not apply"
  failed=1
fi

# The ECO route's DEF work: held shapes, rule spacing, picked nets, the splice check failing on bad input, moved
# nets and the tiles near changed shapes
echo "ci: ECO route DEF script"
python3 tests/hold_nets/test_hold_nets.py | tail -1
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

# The spacing check of the clock tree's non-default rule that the ECO's restore step runs: passing and failing
# pairs, pairs of the start layout, tapers, vias, and stopping on input it cannot read
echo "ci: non-default rule spacing script"
python3 tests/ndr_spacing/test_ndr_spacing.py | tail -1
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

# The ECO's site search for new cells: clear sites, halo and blockages kept, and failing on input it cannot read
echo "ci: ECO site script"
python3 tests/eco_sites/test_eco_sites.py | tail -1
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

# Stage keys that do not depend on how make was called (make signoff builds every stage from a sub-make)
echo "ci: stage keys"
tests/keys/test_keys.sh | tail -1
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

# Run the flow through placement, which fails on unconstrained endpoints, unmatched constraints,
# illegal macros and unconnected supplies. It runs at 8 threads, since the function checks take cores beside it.
echo "ci: flow through placement"
if ! make place THREADS=8; then
  echo "ci: flow failed"
  failed=1
fi

# The ECO's margin repair and name lookups on the placed database, in the background: one thread, most of its
# time in the timer's report of every pin's slew and capacitance
margin_pid=
if [ $failed -eq 0 ]; then
  echo "ci: ECO margin repair and names on the placed database in the background (log build/ci/margin_test/test.log)"
  make --no-print-directory eco1-margin-test THREADS=1 > "$out/margin_test.log" 2>&1 &
  margin_pid=$!
fi

# Hold the placed design to the floorplan and scan targets
if [ $failed -eq 0 ]; then
  echo "ci: floorplan and scan check"
  make check-floorplan THREADS=8 || failed=1
fi

# Judge the constraints on the placed database
if [ $failed -eq 0 ]; then
  echo "ci: sign-off early checks on the placed database"
  signoff run signoff/agartala_tmr.toml --early build/flow/place.odb --out "$out/early" -j 8 | tee "$out/early.log" | tail -15
  [ "${PIPESTATUS[0]}" -eq 0 ] || failed=1
fi

# Check that no control output is unknown after reset
echo "ci: four-state reset check"
BUILD_DIR=$out scripts/reset_xcheck.sh | tail -3
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1
echo "ci: four-state reset check of the ECO 1 copy"
BUILD_DIR=$out/eco1 DESIGN_JSON=eco/design.json scripts/reset_xcheck.sh | tail -3
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

# Collect the function checks
echo "ci: waiting for the function checks"
wait $function_pid
function_status=$?
tail -12 "$out/function.log"
[ $function_status -eq 0 ] || failed=1
if [ -n "$eco1_pid" ]; then
  echo "ci: waiting for the ECO 1 function checks"
  wait $eco1_pid
  eco1_status=$?
  tail -12 "$out/function_eco1.log"
  [ $eco1_status -eq 0 ] || failed=1
fi

if [ -n "$margin_pid" ]; then
  echo "ci: waiting for the ECO margin test"
  wait $margin_pid
  margin_status=$?
  cat "$out/margin_test.log"
  [ $margin_status -eq 0 ] || failed=1
fi

if [ $failed -eq 0 ]; then
  echo "CI PASS"
else
  echo "CI FAIL"
fi
exit $failed
