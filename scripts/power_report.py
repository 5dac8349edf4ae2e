#!/usr/bin/env python3
# Power and drop tables for the power report
import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

UNITS = ["u_command", "u_writer", "u_template", "u_front_end0", "u_front_end1", "u_sad", "u_sequencer", "u_result"]
CLOCK_PATTERN = re.compile(r"^(clkbuf_|clkload|delaybuf|.*_clk_buffer$|.*_clock_buffer$|u_gate_)")
UNGATED_PATTERN = re.compile(r"^(delaybuf_\d+_clk|clkbuf_[\d_]+(f_)?clk|clkbuf_regs_\d+_clk|.*clk_regs|.*_u_macro_[rw]?clk_buffer"
                             r"|.*_macro_clock_buffer|u_gate_\w+\.u_cell|enable_\w+_reg|u_reset_sync\..*)$")
MEMORY_CELLS = ("fakeram7_64x256", "fakeregfile_128x64")
PHYSICAL_PATTERN = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the power report's tables and drop maps from one run")
    parser.add_argument("--run", required=True, help="run name, as in the run records")
    parser.add_argument("--signoff", required=True, help="the run's sign-off folder (report.json, power/, ir/, layout/)")
    parser.add_argument("--idle-log", help="log of scripts/idle_power.sh from the same run")
    parser.add_argument("--limits", default="signoff/agartala_tmr.limits.toml")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--bumps", default="flow/bumps.csv")
    parser.add_argument("--tables", default="doc/power_", help="output path prefix of the generated tables")
    parser.add_argument("--pictures", default="doc/power_drop_")
    return parser.parse_args()


def fail(message):
    sys.exit(f"power report: {message}")


def read_instances(path):
    rows = []
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        for row in reader:
            rows.append((row["instance"], row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                         float(row["leakage_w"]), float(row["total_w"])))
    if not rows:
        fail(f"no instances in {path}")
    return rows


def unit_of_name(name):
    name = name.lstrip("\\")
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "_") or name.endswith("_" + unit[2:]) \
                or name == "enable_" + unit[2:]:
            return unit
    return None


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        nets = re.findall(r"\.\w+\(\s*(\\?[^\s()]+)\s*\)", body)
        cells[name.lstrip("\\")] = nets
    if not cells:
        fail(f"no instances read from {path}")
    return cells


def attribute_units(instances, netlist):
    # Named cells and nets seed the units; each unnamed gate then takes the unit that most of its nets carry
    unit = {}
    for name, *_ in instances:
        found = unit_of_name(name)
        if found:
            unit[name] = found
    net_cells = collections.defaultdict(list)
    for name, nets in netlist.items():
        for net in nets:
            net_cells[net].append(name)
    for _ in range(6):
        net_unit = {}
        for net, names in net_cells.items():
            found = unit_of_name(net)
            if found is None:
                votes = collections.Counter(unit[name] for name in names if name in unit)
                found = votes.most_common(1)[0][0] if votes else None
            if found:
                net_unit[net] = found
        changed = 0
        for name, nets in netlist.items():
            if name in unit:
                continue
            votes = collections.Counter(net_unit[net] for net in nets if net in net_unit)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if changed == 0:
            break
    return unit


def read_idle(path):
    text = open(path).read()
    figures = {}
    for run in ("workload", "idle"):
        match = re.search(rf"power of {run}: ([\d.]+) mW \(internal ([\d.]+), switching ([\d.]+), leakage ([\d.]+)\)", text)
        if not match:
            fail(f"no {run} power in {path}")
        figures[run] = [float(value) for value in match.groups()]
    match = re.search(r"is ([\d.]+)%, limit (\d+)%", text)
    if not match:
        fail(f"no idle share in {path}")
    figures["share"] = float(match.group(1))
    figures["limit"] = float(match.group(2))
    return figures


def read_drop(path, supply, net):
    worst = None
    with open(path) as file:
        reader = csv.reader(file)
        next(reader)
        for row in reader:
            drop = (supply - float(row[5])) if net != "VSS" else float(row[5])
            if worst is None or drop > worst[0]:
                worst = (drop * 1.0, row[0], float(row[3]), float(row[4]))
    if worst is None:
        fail(f"no points in {path}")
    return worst


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def substitution(name, value):
    return f".. |power_{name}| replace:: {value}"


def write(path, lines, run):
    with open(path, "w") as file:
        file.write(f".. Generated by scripts/power_report.py from run {run}; do not edit.\n\n")
        file.write("\n".join(lines) + "\n")
    print(f"power report: wrote {path}")


def main():
    arguments = parse_arguments()
    signoff = arguments.signoff
    run = arguments.run
    report = json.load(open(os.path.join(signoff, "report.json")))
    figures = report["figures"]
    limits = tomllib.load(open(arguments.limits, "rb"))
    estimates = limits["power"]["macro_mw"]
    drop_limit_pct = limits["limits"]["ir_drop_pct"]
    settings = read_settings(arguments.settings)
    print(f"power report: run {run}, sign-off folder {signoff}")
    names = []

    # Peak power, the command's count and the specification's
    instances = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    cells_mw = sum(row[5] for row in instances if row[1] not in MEMORY_CELLS) * 1e3
    memories = [row for row in instances if row[1] in MEMORY_CELLS]
    liberty_mw = sum(row[5] for row in memories) * 1e3
    estimate_mw = sum(estimates.get(row[1], 0.0) for row in memories)
    command_mw = figures["power_mw"]
    if abs(cells_mw + liberty_mw + estimate_mw - command_mw) > 0.05:
        fail(f"instance power {cells_mw + liberty_mw + estimate_mw:.2f} mW does not add up to the command's {command_mw:.2f} mW")
    specification_mw = cells_mw + estimate_mw
    regfile_mw = max(row[5] * 1e3 + estimates.get(row[1], 0.0) for row in memories if row[1] == "fakeregfile_128x64")
    clock_cells_mw = sum(row[5] for row in instances if CLOCK_PATTERN.match(row[0].lstrip("\\"))) * 1e3
    ungated_mw = sum(row[5] for row in instances if UNGATED_PATTERN.match(row[0].lstrip("\\"))) * 1e3
    print(f"power report: command {command_mw:.2f} mW, specification's count {specification_mw:.2f} mW")
    names += [substitution("run", run),
              substitution("command_mw", f"{command_mw:.1f} mW"),
              substitution("specification_mw", f"{specification_mw:.1f} mW"),
              substitution("command_mw_bare", f"{command_mw:.1f}"),
              substitution("specification_mw_bare", f"{specification_mw:.1f}"),
              substitution("cells_mw", f"{cells_mw:.1f}"),
              substitution("liberty_mw", f"{liberty_mw:.1f}"),
              substitution("estimate_mw", f"{estimate_mw:.1f}"),
              substitution("regfile_mw", f"{regfile_mw:.1f} mW"),
              substitution("clock_cells_mw", f"{clock_cells_mw:.1f} mW"),
              substitution("clock_command_mw", f"{figures['clock_power_mw']:.1f} mW"),
              substitution("leakage_mw", f"{figures['leakage_power_mw']:.1f} mW"),
              substitution("drop_limit", f"{drop_limit_pct}%")]

    # Breakdown by unit
    netlist = read_netlist(os.path.join(signoff, "layout", "final.v"))
    unit = attribute_units(instances, netlist)
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name, cell, internal, switching, leakage, total in instances:
        bare = name.lstrip("\\")
        if PHYSICAL_PATTERN.match(cell):
            continue
        if cell in MEMORY_CELLS:
            groups[unit.get(bare, "not attributed")][1] += total * 1e3 + estimates.get(cell, 0.0)
        elif CLOCK_PATTERN.match(bare):
            groups["clock tree"][0] += total * 1e3
        else:
            groups[unit.get(bare, "not attributed")][0] += total * 1e3
            groups[unit.get(bare, "not attributed")][2] += 1
    rows = []
    for key in UNITS + ["clock tree", "not attributed"]:
        if key in groups:
            logic, memory, count = groups[key]
            rows.append([f"``{key}``" if key.startswith("u_") else key, f"{logic:.2f}",
                         f"{memory:.2f}" if memory else "", f"{logic + memory:.2f}"])
    attributed = sum(groups[key][2] for key in UNITS)
    logic_cells = attributed + groups["not attributed"][2]
    print(f"power report: {attributed} of {logic_cells} logic cells attributed to a unit")
    names.append(substitution("attributed", f"{attributed:,} of {logic_cells:,}"))
    write(arguments.tables + "units.rst", [table(["Unit", "Standard cells (mW)", "Memories, Liberty and estimate (mW)",
                                                  "Total (mW)"], rows)], run)

    # Idle power
    if arguments.idle_log:
        idle = read_idle(arguments.idle_log)
        write(arguments.tables + "idle.rst", [table(["Run", "Total (mW)", "Internal (mW)", "Switching (mW)", "Leakage (mW)"], [
            ["workload", *(f"{value:.2f}" for value in idle["workload"])],
            ["idle", *(f"{value:.2f}" for value in idle["idle"])],
        ])], run)
        names += [substitution("idle_share", f"{idle['share']:.1f}%"),
                  substitution("idle_limit", f"{idle['limit']:.0f}%"),
                  substitution("ungated_mw", f"{ungated_mw:.2f} mW")]
        print(f"power report: idle {idle['idle'][0]:.2f} mW against {idle['workload'][0]:.2f} mW, {idle['share']:.1f}%; "
              f"ungated tree at clock rate by the command {ungated_mw:.2f} mW")

    # Static drop of each rail
    log = open(os.path.join(signoff, "ir", "VDD.log")).read()
    match = re.search(r"Supply voltage\s*:\s*([\d.e+-]+)", log)
    if not match:
        fail("no supply voltage in the VDD drop log")
    supply = float(match.group(1))
    rows = []
    for net in ("VDD", "VSS"):
        drop, name, x, y = read_drop(os.path.join(signoff, "ir", f"{net}.voltage.csv"), supply, net)
        drop_mv = drop * 1e3
        scaled_mv = drop_mv * 1.25
        limit_mv = 0.03 * supply * 1e3
        rows.append([net, f"{drop_mv:.1f}", f"{100 * drop / supply:.2f}", f"{scaled_mv:.1f}",
                     f"{100 * drop * 1.25 / supply:.2f}", f"{limit_mv - scaled_mv:+.1f}", f"``{name}`` ({x:.1f}, {y:.1f})"])
        print(f"power report: {net} worst {drop_mv:.2f} mV ({100 * drop / supply:.2f}%) at {name}")
    write(arguments.tables + "drop.rst", [table(["Rail", "Peak (mV)", "Peak (%)", "1.25 x peak (mV)", "1.25 x peak (%)",
                                                 "Margin to 3% (mV)", "Worst point (um)"], rows)], run)

    # Bumps
    bumps = [line.split(",") for line in open(arguments.bumps) if re.match(r"^(VDD|VSS),", line)]
    width, height = float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"])
    pitch, pad = float(settings["BUMP_PITCH"]), float(settings["BUMP_PAD"])
    rows = []
    for net, offset in (("VDD", float(settings["BUMP_VDD_OFFSET"])), ("VSS", float(settings["BUMP_VSS_OFFSET"]))):
        kept = [bump for bump in bumps if bump[0] == net]
        columns = sorted({float(bump[1]) for bump in kept})
        bump_rows = sorted({float(bump[2]) for bump in kept})
        lost = [f"x = {offset + pitch * index:g}" for index in range(10)
                if offset + pitch * index < width < offset + pitch * index + pad / 2]
        lost += [f"y = {offset + pitch * index:g}" for index in range(10)
                 if offset + pitch * index < height < offset + pitch * index + pad / 2]
        rows.append([net, len(kept), ", ".join(f"{value:g}" for value in columns),
                     ", ".join(f"{value:g}" for value in bump_rows), ", ".join(lost) or "none"])
    write(arguments.tables + "bumps.rst", [table(["Rail", "Bumps", "Columns, x (um)", "Rows, y (um)",
                                                  "Pads over the edge"], rows)], run)
    write(arguments.tables + "figures.rst", names, run)

    # Drop maps
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "drop_map.py"), os.path.join(signoff, "ir"),
               arguments.pictures, "--def", os.path.join(signoff, "layout", "final.def"), "--bumps", arguments.bumps,
               "--supply", f"{supply}", "--limit-pct", f"{drop_limit_pct}", "--run", run]
    if subprocess.run(command).returncode != 0:
        fail("drop_map.py failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
