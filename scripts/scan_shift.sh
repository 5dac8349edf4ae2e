#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."
build=${SCAN_BUILD_DIR:-build/scan}

# Take the netlist from the argument or SCAN_NETLIST
netlist=${SCAN_NETLIST:-build/flow/final.v}
break_link=0
for argument in "$@"; do
  case $argument in
    --break) break_link=1 ;;
    *) netlist=$argument ;;
  esac
done

fail() {
  echo "scan shift: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Check the tools and inputs
for tool in tclsh iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$netlist" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/empty.v" models/*.sv tb/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$build"
rm -f "$build"/*.svh "$build/broken.v" "$build/scan_shift.vvp" "$build/run.log"

# Reconnect one chain link in a copy of the netlist
if [ $break_link = 1 ]; then
  echo "scan shift: breaking a chain link in a copy of $netlist"
  tclsh scripts/scan_chains.tcl "$netlist" "$build/unbroken.svh" "$build/broken.v" > "$build/break.log"
  [ -f "$build/broken.v" ] || { cat "$build/break.log"; fail "no broken copy written"; }
  grep "wrote" "$build/break.log"
  netlist=$build/broken.v
fi

# Trace the chains
echo "scan shift: tracing the chains of $netlist"
tclsh scripts/scan_chains.tcl "$netlist" "$build/chains.svh"
traced=$?
[ -f "$build/chains.svh" ] || fail "chain tracing stopped"

# Copy the kit's cell models under each threshold voltage's names.
# Each flop gets a 50 ps clock-to-output delay, because zero-delay clock buffers otherwise let shift data race
# through a flop whose clock arrives a few events later. The gates that only feed timing checks are dropped, since
# Icarus ignores the checks but evaluates those gates, which costs a third of the run time.
for threshold in R L SL; do
  for file in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" -e 's/^(\s*)buf \((QN?), /\1buf #0.05 (\2, /' "$file" \
      | awk '/Additional timing gates/ {skip = 1} /^[ \t]*specify/ {skip = 0} !(skip && /^[ \t]*(not|and|or|buf)[ \t]*\(/)'
  done
done > "$build/cells.v"

# Compile
echo "scan shift: compiling with Icarus"
SECONDS=0
iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb -I "$build" \
  "$build/cells.v" models/*.sv "$netlist" tb/scan_shift_tb.sv > "$build/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$build/compile.log" | tail -20; fail "netlist does not compile"; }
echo "scan shift: compiled in ${SECONDS} s"

# Shift the pattern through every chain
SECONDS=0
timeout 3600 vvp -n "$build/scan_shift.vvp" | tee "$build/run.log"
[ ${PIPESTATUS[0]} != 124 ] || echo "scan shift: simulation timed out"
echo "scan shift: simulated in ${SECONDS} s"

# Verdict
verdict=PASS
if [ $traced != 0 ]; then
  echo "scan shift: chain tracing found errors"
  verdict=FAIL
fi
if ! grep -q "^scan shift: simulation PASS" "$build/run.log"; then
  echo "scan shift: simulation did not pass"
  verdict=FAIL
fi
echo "SCAN SHIFT $verdict"
[ $verdict = PASS ]
