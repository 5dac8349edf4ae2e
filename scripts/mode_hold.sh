#!/usr/bin/env bash
# Hold slack by mode and corner
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the stage from the argument, the build folder from BUILD_DIR
stage=${1:-grt}
build=${BUILD_DIR:-build/flow}
out=${MODE_HOLD_DIR:-build/mode_hold}
[ -f "$build/$stage.odb" ] || { echo "mode hold: $build/$stage.odb not found"; exit 1; }
mkdir -p "$out"
rm -f "$out"/*.log "$out/summary.txt"

# Run each mode at each corner in its own session, one corner's views loaded
failed=0
for corner in SS TT FF; do
  for mode in func capture shift; do
    log=$out/${mode}_$corner.log
    echo "mode hold: $mode at $corner"
    MODE=$mode CORNER=$corner STAGE=$stage make -s -f - THREADS=${THREADS:-4} BUILD_DIR=$build run > "$log" 2>&1 <<'MK'
include Makefile
run:
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/mode_hold.tcl
MK
    if grep -q '^RESULT ' "$log"; then
      grep '^RESULT ' "$log" | cut -d' ' -f2- | tee -a "$out/summary.txt"
    else
      echo "$mode $corner: no result, see $log" | tee -a "$out/summary.txt"
      failed=1
    fi
  done
done
exit $failed
