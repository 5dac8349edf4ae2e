#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build}/reset_x
mkdir -p "$build"

# Compile the RTL with the macro models and the kit's clock gate model
files=$(python3 -c "import json; print(' '.join(json.load(open('${DESIGN_JSON:-design.json}'))['files']))")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
echo "reset check: compiling in $build"
iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb $files models/*.sv "$cells" tb/reset_x_tb.sv > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "RESET CHECK FAIL: does not compile"; exit 1; }

# Run and read the verdict
vvp -n "$build/reset_x.vvp" | tee "$build/run.log"
grep -q "^RESET CHECK PASS" "$build/run.log"
