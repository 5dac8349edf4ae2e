#!/bin/bash
# Search review runs
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/review}
rtl=${RTL:-$root/rtl}
cd "$root"

# Make the cases
mkdir -p "$out/logs"
echo "review: making cases in $out/cases"
python3 tests/review/make_review_cases.py "$out/cases" || exit 1

# Compile the bench
files=$(python3 -c "import json; print(' '.join('$rtl/' + f[4:] for f in json.load(open('design.json'))['files']))")
echo "review: compiling with $(/usr/local/bin/iverilog -V 2>&1 | head -1)"
/usr/local/bin/iverilog -g2012 -o "$out/sim.vvp" -s search_review_tb $files models/fakeram7_64x256.sv \
  models/fakeregfile_128x64.sv tests/review/search_review_tb.sv 2>&1 | grep -v "sorry: constant selects"
[ -f "$out/sim.vvp" ] || { echo "review: FAIL compile"; exit 1; }

# Run each case, one simulation per core up to four
runs=(
  "edge +case=$out/cases/edge"
  "phases +case=$out/cases/phases"
  "ranges +case=$out/cases/ranges"
  "ties +case=$out/cases/ties"
  "stream +case=$out/cases/stream"
  "stream_stall40 +case=$out/cases/stream +stall=40 +seed=3"
  "stream_stall75 +case=$out/cases/stream +stall=75 +seed=5"
  "stream_held +case=$out/cases/stream +pause=1500"
  "reset_early +case=$out/cases/reset +reset_block=0 +reset_delay=5"
  "reset_search +case=$out/cases/reset +reset_block=2 +reset_delay=30 +stall=20"
  "reset_late +case=$out/cases/reset +reset_block=3 +reset_delay=120 +reset_low=8"
)
for run in "${runs[@]}"; do
  name=${run%% *}
  args=${run#* }
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do sleep 1; done
  echo "review: running $name"
  /usr/local/bin/vvp -n "$out/sim.vvp" $args > "$out/logs/$name.log" 2>&1 &
done
wait

# Summarize
status=0
for run in "${runs[@]}"; do
  name=${run%% *}
  log="$out/logs/$name.log"
  results=$(grep -o "results and protocol [A-Z]*" "$log" | awk '{print $4}')
  arbitration=$(grep -o "arbitration rule [A-Z]*" "$log" | awk '{print $3}')
  checked=$(grep -o "[0-9]* result beats checked, [0-9]* searches" "$log" | awk '{print $1 "/" $5}')
  printf "review: %-16s results %-5s arbitration %-5s beats/searches %s\n" "$name" "${results:-NONE}" \
    "${arbitration:-NONE}" "${checked:-none}"
  [ "$results" = PASS ] && [ "$arbitration" = PASS ] || status=1
done
exit $status
