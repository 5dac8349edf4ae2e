#!/usr/bin/env bash
# Hand-off view read-back
set -uo pipefail
cd "$(dirname "$0")/.."
export VIEWS_DIR=${VIEWS_DIR:-build/views}
export READBACK_DIR=${READBACK_DIR:-$VIEWS_DIR/readback}
report=${SIGNOFF_REPORT:-build/signoff/agartala_tmr/report.json}

# Worst slack may differ from the sign-off's by rounding only, since both read the same layout and parasitics.
# A model's slack at a port may be worse than the block's by MODEL_TOLERANCE_PS, and better by no more than the
# few 1e-5 ps by which the same path differs in single precision.
export TOLERANCE_PS=${TOLERANCE_PS:-2}
export MODEL_TOLERANCE_PS=${MODEL_TOLERANCE_PS:-10}
export MODEL_OPTIMISM_PS=${MODEL_OPTIMISM_PS:-0.001}
corners=${CORNERS:-SS FF}
modes=${MODES:-func shift capture}

fail() {
  echo "views readback: $1"
  echo "VIEWS READBACK FAIL"
  exit 1
}

# Check the tools and inputs
for tool in sta openroad python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for variable in DESIGN_NAME SLOW_LIBS FAST_LIBS MACRO_LIBS MACRO_NAMES PLATFORM_DIR TECH_LEF CELL_LEFS BUMP_FILE; do
  [ -n "${!variable:-}" ] || fail "$variable is not set (run it through make views-check)"
done
design=$DESIGN_NAME
[ -f "$report" ] || fail "sign-off report $report not found"
for tag in $corners; do
  for file in $design.gds $design.v $design.lef ${design}_$tag.lib ${design}_$tag.spef ${design}_{func,shift,capture}_$tag.sdc; do
    [ -f "$VIEWS_DIR/$file" ] || fail "$VIEWS_DIR/$file not found"
  done
done
mkdir -p "$READBACK_DIR"
rm -f "$READBACK_DIR"/*.log "$READBACK_DIR"/*.tsv "$READBACK_DIR"/*.v
echo "views readback: views from $VIEWS_DIR, sign-off figures from $report, logs in $READBACK_DIR"

# Sign-off slack of one mode and corner, in ps
signoff_slack() {
  python3 -c "import json, sys; figures = json.load(open(sys.argv[1]))['figures']
print(round(figures['%s_slack_%s_%s_ns' % tuple(sys.argv[2:5])] * 1000, 3))" "$report" "$1" "$2" "$3" \
    || fail "no $1 slack for $2 at $3 in $report"
}

failures=0
sessions=0

# Netlist, parasitics and constraints of every mode in OpenSTA
for tag in $corners; do
  for mode in $modes; do
    sessions=$((sessions + 1))
    log=$READBACK_DIR/sta_${mode}_$tag.log
    SIGNOFF_SETUP_PS=$(signoff_slack setup $mode $tag) || exit 1
    SIGNOFF_HOLD_PS=$(signoff_slack hold $mode $tag) || exit 1
    echo "views readback: $mode $tag in sta, log in $log"
    MODE=$mode TAG=$tag SIGNOFF_SETUP_PS=$SIGNOFF_SETUP_PS SIGNOFF_HOLD_PS=$SIGNOFF_HOLD_PS \
      sta -no_init -no_splash -exit scripts/views_readback_sta.tcl > "$log" 2>&1
    status=$?
    grep '^readback' "$log" | grep -v ' ports ' | sed 's/^/  /'
    if [ $status -ne 0 ]; then
      grep -q '^readback .*\(mismatches\|matches\)' "$log" || tail -5 "$log" | sed 's/^/  /'
      failures=$((failures + 1))
    fi
  done
done

# Abstract and timing model at a top level in OpenROAD, in the functional mode and, for the scan ports, in shift
for tag in $corners; do
  for mode in func shift; do
    case " $modes " in *" $mode "*) ;; *) continue ;; esac
    sessions=$((sessions + 1))
    log=$READBACK_DIR/top_${mode}_$tag.log
    [ -f "$READBACK_DIR/model_ports_${mode}_$tag.tsv" ] || { echo "  no block slack at the ports for $mode $tag"; failures=$((failures + 1)); continue; }
    echo "views readback: top with the abstract and the $tag model in openroad, $mode mode, log in $log"
    TAG=$tag MODE=$mode openroad -no_init -no_splash -exit -threads ${READBACK_THREADS:-4} scripts/views_readback_top.tcl > "$log" 2>&1
    status=$?
    grep '^readback' "$log" | sed 's/^/  /'
    if [ $status -ne 0 ]; then
      grep -q '^readback .*\(mismatches\|agree\)' "$log" || tail -5 "$log" | sed 's/^/  /'
      failures=$((failures + 1))
    fi
  done
done

# Layout in KLayout
sessions=$((sessions + 1))
log=$READBACK_DIR/gds.log
echo "views readback: GDS in KLayout, log in $log"
"${PYTHON_EXE:-python3}" scripts/views_readback_gds.py > "$log" 2>&1
status=$?
grep '^readback' "$log" | sed 's/^/  /'
if [ $status -ne 0 ]; then
  grep -q '^readback .*\(mismatches\|matches\)' "$log" || tail -5 "$log" | sed 's/^/  /'
  failures=$((failures + 1))
fi

if [ $failures -gt 0 ]; then
  fail "$failures of $sessions sessions failed"
fi
echo "VIEWS READBACK PASS"
