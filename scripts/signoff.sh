#!/usr/bin/env bash
# Sign-off of a final layout
set -uo pipefail
cd "$(dirname "$0")/.."

# Configuration name, stage folder and views folder: release 1.0 by default, or ECO 1's
name=${1:-agartala_tmr}
flow=${2:-build/flow}
case $name in
  agartala_tmr) out=build/signoff_scripts; design_json=design.json; scratch=build ;;
  agartala_tmr_eco1) out=build/eco1/signoff_scripts; design_json=eco/design.json; scratch=build/eco1 ;;
  *) echo "signoff: unknown configuration $name"; echo "MAKE SIGNOFF FAIL: configuration"; exit 1 ;;
esac
mkdir -p "$out"
failed=()
echo "signoff: $name on $flow"

# Start the sign-off command on the final layout; SIGNOFF_RECORD=1 renews runs/signoff.csv from this run
echo "signoff: full run in the background (log $out/signoff.log)"
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
signoff run "signoff/$name.toml" -j 8 "${record[@]}" > "$out/signoff.log" 2>&1 &
signoff_pid=$!

# Start the idle power check, which simulates the netlist for about an hour
echo "signoff: idle power in the background (log $out/idle_power.log)"
POWER_OUT=$scratch/power DESIGN_JSON=$design_json scripts/idle_power.sh "$flow/final.v" "$flow/final.odb" \
  > "$out/idle_power.log" 2>&1 &
idle_pid=$!

# Run each of the project's own checks, and keep its last line
check() {
  local name=$1
  shift
  echo "signoff: $name (log $out/$name.log)"
  if "$@" > "$out/$name.log" 2>&1; then
    tail -1 "$out/$name.log"
  else
    tail -3 "$out/$name.log"
    failed+=("$name")
  fi
}
check scan_shift env SCAN_BUILD_DIR="$scratch/scan" scripts/scan_shift.sh "$flow/final.v"
check clock_tree env DATABASE="$flow/final.odb" scripts/clock_tree.sh --out "$scratch/clock"
check slvt_share env DESIGN_FILE="$flow/final.odb" DESIGN_JSON="$design_json" openroad -no_init -no_splash -exit \
  scripts/slvt_share.tcl
check reset_xcheck env BUILD_DIR="$out/reset" DESIGN_JSON="$design_json" scripts/reset_xcheck.sh

# Collect the idle power check
echo "signoff: waiting for the idle power check"
if wait $idle_pid; then
  tail -1 "$out/idle_power.log"
else
  tail -3 "$out/idle_power.log"
  failed+=("idle_power")
fi

# Collect the sign-off command's verdict
echo "signoff: waiting for the full run"
wait $signoff_pid
status=$?
tail -25 "$out/signoff.log"
[ $status -eq 0 ] || failed+=("signoff")
if grep -q "^SIGNOFF PASS" "$out/signoff.log"; then
  echo "signoff: SIGNOFF PASS $name"
else
  echo "signoff: the command did not give SIGNOFF PASS for $name"
  failed+=("signoff-verdict")
fi

if [ ${#failed[@]} -eq 0 ]; then
  echo "MAKE SIGNOFF PASS $name"
else
  echo "MAKE SIGNOFF FAIL $name: ${failed[*]}"
  exit 1
fi
