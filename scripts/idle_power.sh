#!/usr/bin/env bash
# Idle against full-load power
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "idle power: $1"
  echo "IDLE POWER FAIL"
  exit 1
}

netlist=${1:-${NETLIST:-build/flow/final.v}}
database=${2:-${DATABASE:-build/flow/final.odb}}
spef=${SPEF:-${database%.odb}.spef}
out=${POWER_OUT:-build/power}
design_json=${DESIGN_JSON:-design.json}
sim=$out/sim
threads=4
limit_pct=15

# Check tools and inputs
for tool in verilator openroad make python3 sha256sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$database" "$design_json" scripts/idle_power.tcl; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$sim"
echo "idle power: netlist $netlist, database $database"

# Read the kit location and the Vt flavours from the flow settings
settings=$(make -s -f - print <<'MK'
include Makefile
print:
	@echo platform=$(PLATFORM_DIR) vt_tags=\"$(VT_TAGS)\"
MK
) || fail "the flow settings cannot be read"
eval "$settings"
cell_models=$platform/verilog/stdcell
[ -d "$cell_models" ] || fail "kit cell models not found in $cell_models"

# Read the design and the bench from the design file
settings=$(DESIGN_JSON=$design_json python3 - <<'PY'
import json, os
design = json.load(open(os.environ["DESIGN_JSON"]))
print("top=" + design["top"])
print("bench_top=" + design["bench"]["top"])
print("bench_files='" + " ".join(design["bench"]["files"]) + "'")
print("period_ns=" + str(design["clocks"][0]["period_ns"]))
PY
) || fail "$design_json cannot be read"
eval "$settings"

# Rename the kit's RVT models for every Vt flavour, outside the repository.
# Verilator updates the kit's flop primitives at once, so a flop could take the new output of the
# flop before it. Each flop and latch output is therefore delayed by 10 ps.
mkdir -p "$sim/cells"
models=()
for vt in $vt_tags; do
  for file in "$cell_models"/asap7sc7p5t_*_RVT_TT_*.v "$cell_models/empty.v"; do
    copy=$sim/cells/${vt}_$(basename "$file")
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' "$file" > "$copy"
    models+=("$copy")
  done
done

# Put the netlist under vector ports, since the bench connects whole buses
python3 - "$netlist" "$top" "$sim/netlist.v" "$sim/ports.v" <<'PY' || fail "cannot adapt the ports of $netlist"
import re, sys
netlist, top, netlist_copy, adapter = sys.argv[1:]
text = open(netlist).read()
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\(.*?\);", text, re.S | re.M)
if not header:
    sys.exit("no module " + top)

# Group the port bits by bus
ports = {}
for line in text[header.end():].splitlines():
    declaration = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s*)?\\?(\S+)\s*;", line)
    if not declaration:
        if line.strip():
            break
        continue
    direction, vector, name = declaration.groups()
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if vector or not bit:
        ports[name] = [direction, vector or "", [(name, name)]]
    else:
        base, index = bit.group(1), int(bit.group(2))
        entry = ports.setdefault(base, [direction, 0, []])
        entry[1] = max(entry[1], index + 1)
        entry[2].append(("\\" + name + " ", "%s[%d]" % (base, index)))
if not ports:
    sys.exit("no ports in " + top)

# Write the renamed netlist without taps and fill, so that filling the layout does not rebuild the simulation,
# and the adapter
body = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text[header.end():], flags=re.M)
open(netlist_copy, "w").write(text[:header.start()] + re.sub(re.escape(top), top + "_netlist", header.group(0), 1)
                              + body)
lines = ["module %s (%s);" % (top, ", ".join(ports))]
for base, (direction, width, bits) in ports.items():
    vector = width if isinstance(width, str) else "[%d:0] " % (width - 1)
    lines.append("  %s %s%s;" % (direction, vector, base))
connections = [".%s(%s)" % bit for _, _, bits in ports.values() for bit in bits]
lines.append("  %s_netlist netlist (\n    %s\n  );" % (top, ",\n    ".join(connections)))
lines.append("endmodule")
open(adapter, "w").write("\n".join(lines) + "\n")
PY

# Dump the activity of the netlist from the bench's own runs
cat > "$sim/power_trace.sv" <<SV
module power_trace;
  $bench_top bench ();
  string activity;
  initial begin
    if (!\$value\$plusargs("activity=%s", activity)) begin
      \$display("BENCH FAIL: no +activity file given");
      \$finish;
    end
    \$dumpfile(activity);
    \$dumpvars(0, bench.dut.netlist);
  end
endmodule
SV

# Build the simulation again only when a source or an option changes
sources=("$sim/netlist.v" "$sim/ports.v" "$sim/power_trace.sv" models/*.sv $bench_files "${models[@]}")
options=(--binary --timing --timescale 1ns/1ps --trace-saif --trace-depth 5 --trace-underscore
  --threads $threads --verilate-jobs $threads -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD)
key=$( { verilator --version; echo "${options[@]}"; sha256sum "${sources[@]}"; } | sha256sum)
if [ -n "${WORKLOAD_ACTIVITY:-}" ] && [ -n "${IDLE_ACTIVITY:-}" ]; then
  echo "idle power: both activities given, so nothing is simulated"
elif [ -x "$sim/obj/power_sim" ] && [ "$(cat "$sim/key" 2>/dev/null)" = "$key" ]; then
  echo "idle power: simulation of this netlist already built in $sim/obj"
else
  echo "idle power: building the gate-level simulation, $threads threads (log $sim/build.log)"
  rm -rf "$sim/obj" "$sim/key"
  start=$(date +%s)
  verilator "${options[@]}" --Mdir "$sim/obj" -o power_sim --top-module power_trace "${sources[@]}" > "$sim/build.log" 2>&1 \
    || { tail -20 "$sim/build.log"; fail "the gate-level simulation does not build"; }
  echo "$key" > "$sim/key"
  echo "idle power: built in $(( $(date +%s) - start )) s"
fi

# Simulate each run unless its activity is given
for run in workload idle; do
  variable=${run^^}_ACTIVITY
  if [ -n "${!variable:-}" ]; then
    [ -f "${!variable}" ] || fail "${!variable} not found"
    echo "idle power: $run activity taken from ${!variable}"
    continue
  fi
  activity=$out/$run.saif
  declare "$variable=$activity"
  echo "idle power: simulating +test=$run on the netlist (log $out/$run.log)"
  start=$(date +%s)
  rm -f "$activity"
  stdbuf -oL "$sim/obj/power_sim" +test=$run +period_ns=$period_ns +activity=$activity 2>&1 | tee "$out/$run.log" \
    | grep --line-buffered -E "block [0-9]+ of epoch|idle for|BENCH"
  grep -q "BENCH FAIL" "$out/$run.log" && fail "+test=$run fails on the netlist"
  [ "$(grep -E 'BENCH (PASS|FAIL)' "$out/$run.log" | tail -1)" = "BENCH PASS" ] || fail "+test=$run did not finish"
  [ -s "$activity" ] || fail "+test=$run wrote no activity"
  echo "idle power: +test=$run simulated in $(( $(date +%s) - start )) s"
done

# Read each run's power at the slow corner in OpenROAD
if [ -f "$spef" ]; then
  echo "idle power: parasitics from $spef"
else
  echo "idle power: no $spef, so parasitics are estimated from placement"
  spef=""
fi
export DATABASE=$database SPEF=$spef ACTIVITY_SCOPE=power_trace/bench/dut/netlist
for run in workload idle; do
  variable=${run^^}_ACTIVITY
  echo "idle power: reading $run power in OpenROAD (log $out/power_$run.log)"
  start=$(date +%s)
  RUN=$run ACTIVITY=${!variable} make -s -f - THREADS=$threads BUILD_DIR=$out run > "$out/power_$run.log" 2>&1 <<'MK'
include Makefile
run:
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/idle_power.tcl
MK
  status=$?
  grep -E "^(pins|power) " "$out/power_$run.log"
  [ $status -eq 0 ] || { tail -5 "$out/power_$run.log"; fail "OpenROAD stopped on the $run power"; }
  power=$(sed -n "s/^power of $run: \([0-9.]*\) mW.*/\1/p" "$out/power_$run.log")
  [ -n "$power" ] || fail "no $run power in $out/power_$run.log"
  declare "${run}_mw=$power"
  echo "idle power: read in $(( $(date +%s) - start )) s"
done

# Judge the ratio
ratio=$(awk -v idle="$idle_mw" -v workload="$workload_mw" 'BEGIN {if (workload > 0) printf "%.1f", 100 * idle / workload}')
[ -n "$ratio" ] || fail "no workload power"
echo "idle power: idle $idle_mw mW against workload $workload_mw mW is $ratio%, limit $limit_pct%"
if awk -v ratio="$ratio" -v limit="$limit_pct" 'BEGIN {exit !(ratio <= limit)}'; then
  echo "IDLE POWER PASS"
else
  echo "IDLE POWER FAIL"
  exit 1
fi
