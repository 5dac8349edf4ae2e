#!/usr/bin/env bash
# Clock tree measurement
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "clock tree: $1"
  echo "CLOCK TREE FAIL"
  exit 1
}

database=${DATABASE:-build/flow/final.odb}
insertion_limit_ps=550
skew_limit_ps=120
slew_limit_ps=60
slew_corners="TT"
clock_layers="M5"
corners="SS TT FF"
modes="func capture shift"
out=build/clock
while [ $# -gt 0 ]; do
  case $1 in
    --insertion-limit) insertion_limit_ps=${2:-}; shift 2 || fail "--insertion-limit needs a value" ;;
    --skew-limit) skew_limit_ps=${2:-}; shift 2 || fail "--skew-limit needs a value" ;;
    --slew-limit) slew_limit_ps=${2:-}; shift 2 || fail "--slew-limit needs a value" ;;
    --slew-corners) slew_corners=${2:-}; shift 2 || fail "--slew-corners needs a list" ;;
    --clock-layers) clock_layers=${2:-}; shift 2 || fail "--clock-layers needs a list of layers" ;;
    --out) out=${2:-}; shift 2 || fail "--out needs a folder" ;;
    --modes) modes=${2:-}; shift 2 || fail "--modes needs a list" ;;
    -*) fail "unknown option $1 (use --insertion-limit PS, --skew-limit PS, --slew-limit PS, --slew-corners LIST, --clock-layers LIST, --modes LIST, --out DIR and a database)" ;;
    *) database=$1; shift ;;
  esac
done
for limit in "$insertion_limit_ps" "$skew_limit_ps" "$slew_limit_ps"; do
  [[ $limit =~ ^[0-9]+([.][0-9]+)?$ ]] || fail "limit '$limit' is not a number of ps"
done
for corner in $slew_corners; do
  [[ $corner =~ ^(SS|TT|FF)$ ]] || fail "slew corner '$corner' is not SS, TT or FF"
done
[ -n "$out" ] || fail "--out needs a folder"
for mode in $modes; do
  [[ $mode =~ ^(func|capture|shift)$ ]] || fail "mode '$mode' is not func, capture or shift"
done
[[ " $modes " == *" func "* ]] || fail "the modes must include func, which runs first"

report=$out/clock_tree.rpt
parallel=${CLOCK_TREE_PARALLEL:-4}
session_timeout=3600

# Check tools and inputs
for tool in openroad make awk timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$database" scripts/clock_tree.tcl flow/common.tcl; do
  [ -f "$file" ] || fail "$file not found"
done
for mode in $modes; do
  [ -f "constraints/$mode.sdc" ] || fail "constraints/$mode.sdc not found"
done
mkdir -p "$out"
rm -f "$report" "$out"/*.result "$out"/*.status "$out/failures"

# Drop the last run's SPEF, so that a routed database is extracted again, unless a SPEF is given
if [ -n "${SPEF:-}" ]; then
  [ -f "$SPEF" ] || fail "$SPEF not found"
  spef=$SPEF
else
  spef=$out/$(basename "${database%.odb}").spef
  rm -f "$spef"
fi
echo "clock tree: $database, corners $corners, modes $modes"
echo "clock tree: limits insertion delay $insertion_limit_ps ps at SS, register skew $skew_limit_ps ps, clock pin slew $slew_limit_ps ps at $slew_corners"

# Run one corner and mode in its own OpenROAD session
run_session() {
  local corner=$1 mode=$2 threads=$3
  local log=$out/${corner}_$mode.log
  local start=$(date +%s)
  DATABASE=$database CORNER=$corner MODE=$mode SPEF=$spef CLOCK_SLEW_LIMIT_PS=$slew_limit_ps \
    CLOCK_WIRE_LAYERS="$clock_layers" timeout $session_timeout \
    make -s -f - THREADS=$threads BUILD_DIR=$out run > "$log" 2>&1 <<'MK'
include Makefile
run:
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/clock_tree.tcl
MK
  local status=$?
  echo $status > "$out/${corner}_$mode.status"
  grep '^result ' "$log" > "$out/${corner}_$mode.result"
  echo "clock tree: $corner $mode finished in $(( $(date +%s) - start )) s with status $status (log $log)"
}

# Run the first session alone, since it extracts the parasitics that the others read
echo "clock tree: SS func, 4 threads"
run_session SS func 4
if [ "$(tail -1 $out/SS_func.result)" != "result done" ]; then
  reason=$(grep -E "^clock tree SS func: |^Error|\[ERROR" $out/SS_func.log | tail -1)
  { echo "# Clock tree report, written by scripts/clock_tree.sh"; echo "Database $database"; echo "SS func did not finish: ${reason:-no output}"; } > "$report"
  fail "SS func did not finish, so no other session is run: ${reason:-no output}"
fi

# Run the other sessions four at a time, one thread each
for corner in $corners; do
  for mode in $modes; do
    [ "$corner $mode" = "SS func" ] && continue
    while [ "$(jobs -rp | wc -l)" -ge $parallel ]; do
      wait -n
    done
    echo "clock tree: $corner $mode started"
    run_session "$corner" "$mode" 1 &
  done
done
wait

# Check that every session ran to its end
problems=()
for corner in $corners; do
  for mode in $modes; do
    session=${corner}_$mode
    status=$(cat "$out/$session.status" 2>/dev/null || echo none)
    if [ "$status" != 0 ] || [ "$(tail -1 "$out/$session.result" 2>/dev/null)" != "result done" ]; then
      reason=$(grep -E "^clock tree $corner $mode: |^Error|\[ERROR" "$out/$session.log" 2>/dev/null | tail -1)
      problems+=("$corner $mode did not finish (status $status): ${reason:-no output}")
    fi
  done
done

# Summarize every session and judge the limits
{
  echo "# Clock tree report, written by scripts/clock_tree.sh"
  awk -v insertion_limit=$insertion_limit_ps -v skew_limit=$skew_limit_ps -v slew_pin_limit=$slew_limit_ps \
    -v slew_corners="$slew_corners" -v corners="$corners" -v modes="$modes" \
    -v out=$out -f - <<'AWK'
function read_session(corner, mode,    file, line, field) {
  file = out "/" corner "_" mode ".result"
  while ((getline line < file) > 0) {
    split(line, field, " ")
    key = corner " " mode
    if (field[2] == "database") database = field[3]
    else if (field[2] == "parasitics") parasitics = field[3] " " field[4]
    else if (field[2] == "count") registers[key] = field[4]
    else if (field[2] == "insertion") {
      earliest[key] = field[3]; mean[key] = field[4]; latest[key] = field[5]
    }
    else if (field[2] == "skew") skew[key] = field[3]
    else if (field[2] == "domain") {
      domain = field[3]; domain_registers[domain] = field[4]
      if (!((domain, corner) in domain_skew) || field[5] > domain_skew[domain, corner]) domain_skew[domain, corner] = field[5]
      if (mode == "func") domain_offset[domain, corner] = field[6]
      domains[domain] = 1
    }
    else if (field[2] == "macro") {
      if (!(key in lead_min) || field[5] < lead_min[key]) lead_min[key] = field[5]
      if (!(key in lead_max) || field[5] > lead_max[key]) lead_max[key] = field[5]
      if (mode == "func") { macro_lead[field[3], corner] = field[5]; macros[field[3]] = 1 }
    }
    else if (field[2] == "slew") {
      if (!(key in worst_slew)) worst_slew[key] = field[3]
      if (++slew_count[key] <= 5) slews[key] = slews[key] sprintf("  %-64s %7.1f\n", field[4], field[3])
    }
    else if (field[2] == "slew_limit") { slew_limit[key] = field[3]; slew_over[key] = field[4] }
    else if (field[2] == "clock_slew") {
      pin_slew[key] = field[3]; pin_slew_mean[key] = field[4]; pin_over[key] = field[5]; clock_pins[key] = field[6]
      pin_slew_at[key] = field[7]
    }
    else if (field[2] == "pin_slew" && ++pin_slew_count[key] <= 5)
      pin_slews[key] = pin_slews[key] sprintf("  %-64s %7.1f\n", field[4], field[3])
    else if (field[2] == "done") done[key] = 1
  }
  close(file)
}

BEGIN {
  split(corners, corner_list, " ")
  split(modes, mode_list, " ")
  for (c = 1; c in corner_list; c++)
    for (m = 1; m in mode_list; m++)
      read_session(corner_list[c], mode_list[m])
  printf "Database %s, parasitics %s\n", database, parasitics
  print "Latest rising edge of clk with the constraints' OCV derate, in ps"
  printf "Limits: insertion delay %s at SS, register skew %s, clock pin slew %s at %s, tree slew as the constraints set\n\n", \
    insertion_limit, skew_limit, slew_pin_limit, slew_corners
  split(slew_corners, judged_list, " ")
  for (c = 1; c in judged_list; c++) judged[judged_list[c]] = 1

  # Insertion delay, skew and slew of every session
  printf "%-6s %-8s %9s %7s %7s %7s %6s %15s %7s %6s %9s %9s %11s\n", "Corner", "Mode", "Registers", "Min", "Mean", "Max", "Skew", \
    "Macro lead", "Slew", "Limit", "Pin slew", "Pin mean", "Pins over"
  for (c = 1; c in corner_list; c++) {
    for (m = 1; m in mode_list; m++) {
      corner = corner_list[c]; mode = mode_list[m]; key = corner " " mode
      if (!(key in done)) { printf "%-6s %-8s did not finish\n", corner, mode; continue }
      if (!(key in latest) || !(key in skew) || !(key in slew_limit) || !(key in pin_slew)) {
        failures = failures sprintf("the figures of %s %s could not be read\n", corner, mode)
        continue
      }
      printf "%-6s %-8s %9s %7.1f %7.1f %7.1f %6.1f %6.1f to %5.1f %7.1f %6s %9.1f %9.1f %5d of %5d\n", corner, mode, registers[key], \
        earliest[key], mean[key], latest[key], skew[key], lead_min[key], lead_max[key], worst_slew[key], slew_limit[key], pin_slew[key], \
        pin_slew_mean[key], pin_over[key], clock_pins[key]
      if ((corner in judged) && pin_over[key] > 0)
        failures = failures sprintf("%d of %d clock pins at %s %s are over the clock pin slew limit of %s ps, worst %.1f ps at %s\n", \
          pin_over[key], clock_pins[key], corner, mode, slew_pin_limit, pin_slew[key], pin_slew_at[key])
      if (corner == "SS" && latest[key] > insertion_limit)
        failures = failures sprintf("insertion delay %.1f ps at %s %s is over %s ps\n", latest[key], corner, mode, insertion_limit)
      if (skew[key] > skew_limit)
        failures = failures sprintf("register skew %.1f ps at %s %s is over %s ps\n", skew[key], corner, mode, skew_limit)
      if (slew_over[key] > 0)
        failures = failures sprintf("%d clock pins at %s %s are over the slew limit of %s ps\n", slew_over[key], corner, mode, slew_limit[key])
      if (slew_limit[key] == "none") unlimited++
      if (!(worst_key in worst_slew) || worst_slew[key] > worst_slew[worst_key]) worst_key = key
    }
  }
  if (unlimited) printf "No clock path slew limit is set in %d of the sessions, so their slews are reported only\n", unlimited

  # Skew inside each domain
  printf "\nSkew inside each domain, worst of the modes, and the domain's mean less all registers' mean, func\n"
  printf "%-28s %9s", "Domain", "Registers"
  for (c = 1; c in corner_list; c++) printf " %7s", "Skew " corner_list[c]
  for (c = 1; c in corner_list; c++) printf " %7s", "Mean " corner_list[c]
  printf "\n"
  count = 0
  for (domain in domains) order[++count] = domain
  for (i = 2; i <= count; i++) for (j = i; j > 1 && order[j - 1] > order[j]; j--) { t = order[j]; order[j] = order[j - 1]; order[j - 1] = t }
  for (i = 1; i <= count; i++) {
    printf "%-28s %9s", order[i], domain_registers[order[i]]
    for (c = 1; c in corner_list; c++) printf " %7s", domain_skew[order[i], corner_list[c]]
    for (c = 1; c in corner_list; c++) printf " %7s", domain_offset[order[i], corner_list[c]]
    printf "\n"
  }

  # Macro clock pins ahead of the registers' mean
  printf "\nMacro clock pins, lead on the registers' mean in func\n"
  printf "%-48s", "Pin"
  for (c = 1; c in corner_list; c++) printf " %7s", corner_list[c]
  printf "\n"
  count = 0
  for (pin in macros) pins[++count] = pin
  for (i = 2; i <= count; i++) for (j = i; j > 1 && pins[j - 1] > pins[j]; j--) { t = pins[j]; pins[j] = pins[j - 1]; pins[j - 1] = t }
  for (i = 1; i <= count; i++) {
    printf "%-48s", pins[i]
    for (c = 1; c in corner_list; c++) printf " %7s", macro_lead[pins[i], corner_list[c]]
    printf "\n"
  }

  # Worst slews of the worst session
  if (worst_key != "") {
    printf "\nWorst tree slews, %s\n", worst_key
    printf "%s", slews[worst_key]
  }

  # Worst clock pin slews of every corner, func
  for (c = 1; c in corner_list; c++) {
    key = corner_list[c] " func"
    if (key in pin_slews) printf "\nWorst clock pin slews, %s\n%s", key, pin_slews[key]
  }
  printf "\n%s", failures
  printf "%s", failures > (out "/failures")
}
AWK
  for problem in "${problems[@]}"; do
    echo "$problem"
  done
} > "$report"

# Print the report and the verdict
cat "$report"
if [ ${#problems[@]} -gt 0 ] || [ -s "$out/failures" ]; then
  echo "CLOCK TREE FAIL" | tee -a "$report"
  exit 1
fi
echo "CLOCK TREE PASS" | tee -a "$report"
