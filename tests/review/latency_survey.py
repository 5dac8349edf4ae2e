#!/usr/bin/env python3
# Latency survey of lone blocks

import argparse
import concurrent.futures
import csv
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import make_cases as mc  # noqa: E402
import tmr_model as model  # noqa: E402

SIZES = [(w, h) for w in (8, 16, 32) for h in (8, 16, 32)]
MODES = ("random", "full")

# Sets run when none is given: size, mode, number of cases. A case holds as many blocks as the bench's arrays
# take (capacity()), up to --blocks-per-case.
PLAN = [("16x16", "random", 40), ("16x16", "full", 40)] + \
       [(f"{w}x{h}", mode, {"random": 12, "full": 40}[mode]) for w, h in SIZES for mode in MODES if (w, h) != (16, 16)]

LATENCY_LINE = re.compile(r"^\[(\d+)\] latency of block (\d+): (\d+) cycles; model schedule (\d+) cycles, "
                          r"latency estimate (\d+) cycles")


def parse_size(text):
    width, height = (int(value) for value in text.lower().split("x"))
    if (width, height) not in SIZES:
        raise argparse.ArgumentTypeError(f"no block size {text}")
    return width, height


def band_lines(width, height):
    """Lines of one list's band with both template parts."""
    return model.SEGMENT_LINES * (max(1, width // 16) + max(1, height // 16))


def capacity(width, height, limit):
    """Blocks of one case that the bench's arrays hold: two lists' bands, edges, commands and results."""
    lines = 2 * band_lines(width, height)
    edges = 2 + 4 * (width // 8) + 4 * (height // 8) + 1
    return min(limit, (mc.MAX_REFERENCE - 1) // lines, (mc.MAX_EDGES - 1) // edges,
               (mc.MAX_COMMANDS - 2) // 2, (mc.MAX_RESULTS - 1) // 2)


ROUND_OFFSETS = {"start": [(0, 0)], "integer": model.INTEGER_CROSS, "half": model.HALF_CROSS,
                 "quarter": model.QUARTER_CROSS}


def round_centre(name, candidates):
    """Centre of a round from the positions it visited, or None where they leave it open."""
    centres = None
    for px, py in candidates:
        found = {(px - dx, py - dy) for dx, dy in ROUND_OFFSETS.get(name, model.DIAMOND)}
        centres = found if centres is None else centres & found
    return sorted(centres)[0] if centres and len(centres) == 1 else None


def moves(result, number):
    """Each round's move of the best position, from the round's centre to the next one's, and the last
    round's from its centre to the result: 'd1 +4-4 d2 +0-8 i +0+0 h +0+2 q -1+0'."""
    rounds = result.rounds[number]
    start = (result.block.vectors[number][0] & ~3, result.block.vectors[number][1] & ~3)
    best = (result.vectors[number][0] - start[0], result.vectors[number][1] - start[1])
    centres = [round_centre(name, members) for name, members in rounds[1:]] + [best]
    names = {"diamond1": "d1", "diamond2": "d2", "integer": "i", "half": "h", "quarter": "q"}
    text = []
    for (name, _), centre, following in zip(rounds[1:], centres, centres[1:]):
        if centre is None or following is None:
            text.append(f"{names[name]} ?")
        else:
            text.append(f"{names[name]} {following[0] - centre[0]:+d}{following[1] - centre[1]:+d}")
    return " ".join(text)


def list_path(result, number):
    """Search path of one list: candidates per round, where the half cross left the centre, and the quarter
    positions that are fractional on both axes."""
    if not result.rounds[number]:
        return None
    rounds = dict(result.rounds[number])
    quarter = rounds.get("quarter", [])
    centre = round_centre("quarter", quarter) if quarter else None
    if centre is None:
        half = "none"
    elif centre[0] & 3:
        half = "x"
    elif centre[1] & 3:
        half = "y"
    else:
        half = "whole"
    return {
        "counts": result.counts(number),
        "positions": sum(result.counts(number)),
        "half": half,
        "both_fractional": sum(1 for px, py in quarter if px & 3 and py & 3),
        "worst_path": mc.worst_path(result, number),
        "moves": moves(result, number),
    }


def path_code(path, axis=False):
    """Short name of a list's path: counts, then 'half' where the half cross moved the centre off the whole
    sample (with the axis when asked) and the quarter positions fractional on both axes, or 'whole'."""
    if path is None:
        return "-"
    counts = ",".join(str(count) for count in path["counts"])
    if path["half"] in ("x", "y"):
        where = f"half-{path['half']}" if axis else "half"
        return f"[{counts}] {where} {path['both_fractional']}ff"
    return f"[{counts}] {path['half']} {path['both_fractional']}ff"


def case_name(width, height, mode, seed):
    return f"lat_{width}x{height}_{mode}_{seed}"


def make_case(out, width, height, mode, seed, blocks, gap, configuration, reach):
    """Write one case and its block list; returns the folder to run the bench from."""
    name = case_name(width, height, mode, seed)
    folder = out / "cases" / name
    (folder / "tests" / "cases").mkdir(parents=True, exist_ok=True)
    mc.CASES = folder / "tests" / "cases"

    lines = 2 * band_lines(width, height)
    first_gap = 2 * lines + 60
    later_gap = lines + 40 if gap is None else gap
    case = mc.Case(name, seed, flags=mc.RUN_LATENCY)
    rng = case.rng
    case.configure(*configuration)
    listing = []
    draws = 0
    while len(listing) < blocks:
        draws += 1
        if draws > 200 * blocks:
            raise RuntimeError(f"{name}: too few blocks take the {mode} path")
        index = len(listing)
        x, y = mc.place(rng, width, height)
        spec = mc.BlockSpec(tag=(index + 1) & 0xFF, x=x, y=y, width=width, height=height,
                            vectors=(mc.random_vector(rng), mc.random_vector(rng)))
        scene = mc.smooth_scene(rng, spec, mc.random_targets(rng, reach))
        result = mc.preview(spec, scene, configuration)
        paths = [list_path(result, number) for number in (0, 1)]
        if mode == "full" and not all(path and path["positions"] == 26 for path in paths):
            continue
        case.block(spec, scene, edge_gap=first_gap if index == 0 else later_gap, edge_wait=index, mark=True)
        listing.append({"block": index, "tag": spec.tag, "x": x, "y": y, "vectors": spec.vectors,
                        "paths": paths})

    results = case.write()[0]
    for entry, result in zip(listing, results):
        entry["schedule"] = result.schedule
        entry["estimate"] = result.latency_estimate
    description = {"case": name, "width": width, "height": height, "mode": mode, "seed": seed,
                   "configuration": list(configuration), "first_gap": first_gap, "gap": later_gap,
                   "reach": reach, "draws": draws, "blocks": listing}
    (folder / "blocks.json").write_text(json.dumps(description, indent=1) + "\n")
    return folder


def run_bench(bench, folder, period_ns):
    """One bench run from a case folder, which holds the case files under tests/cases."""
    description = json.loads((folder / "blocks.json").read_text())
    name = description["case"]
    log = folder / "bench.log"
    command = ["prlimit", "--fsize=50000000", "--core=0", str(bench), "+verilator+seed+1", f"+test={name}",
               f"+period_ns={period_ns}", "+max_cycles=2000000"]
    (folder / "bench.cmd").write_text(f"cd {folder} && {' '.join(command)}\n")
    with open(log, "w") as file:
        status = subprocess.run(command, cwd=folder, stdout=file, stderr=subprocess.STDOUT, timeout=600).returncode
    text = log.read_text(errors="replace").splitlines()
    problems = []
    if status != 0:
        problems.append(f"bench exit status {status}")
    if any("BENCH FAIL" in line for line in text):
        problems.append(next(line for line in text if "BENCH FAIL" in line))
    finished = [line for line in text if re.match(r"^BENCH (PASS|FAIL)", line)]
    if not finished or finished[-1] != "BENCH PASS":
        problems.append("no BENCH PASS")
    measured = {}
    for line in text:
        match = LATENCY_LINE.match(line)
        if match:
            _, block, latency, schedule, estimate = (int(value) for value in match.groups())
            measured[block] = (latency, schedule, estimate)
    if not measured:
        problems.append("no latency line")
    blocks = []
    for entry in description["blocks"]:
        if entry["block"] not in measured:
            if measured:
                problems.append(f"no latency line for block {entry['block']}")
            continue
        latency, schedule, estimate = measured[entry["block"]]
        if (schedule, estimate) != (entry["schedule"], entry["estimate"]):
            problems.append(f"block {entry['block']}: bench's model figures {schedule}/{estimate} differ from the "
                            f"case's {entry['schedule']}/{entry['estimate']}")
        blocks.append(dict(entry, latency=latency, case=name, seed=description["seed"], mode=description["mode"],
                           size=f"{description['width']}x{description['height']}"))
    return {"case": name, "folder": str(folder), "log": str(log), "problems": problems, "blocks": blocks}


def job(arguments):
    out, bench, period_ns, spec = arguments
    started = time.time()
    if "folder" in spec:
        folder = Path(spec["folder"])
        if not (folder / "blocks.json").is_file():
            return {"case": folder.name, "folder": str(folder), "log": "-", "blocks": [], "seconds": 0.0,
                    "problems": [f"{folder / 'blocks.json'} not found"]}
    else:
        folder = make_case(out, *spec["case"])
    made = time.time()
    outcome = run_bench(bench, folder, period_ns)
    outcome["seconds"] = time.time() - made
    outcome["make_seconds"] = made - started
    return outcome


def build_bench(out):
    """The top-level bench, built with Verilator from the design file's RTL, the macro models and a model of the
    kit's clock gate cell."""
    target = out / "bench"
    log = out / "bench_build.log"
    design = json.loads((ROOT / "design.json").read_text())
    sources = sorted(str(path) for path in (ROOT / "models").glob("*.sv"))
    sources.append(str(ROOT / "formal" / "mutant90" / "clock_gate_cell.sv"))
    sources += [str(ROOT / name) for name in design["files"]]
    sources.append(str(ROOT / "tb" / "agartala_tmr_tb.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "2", "--Mdir", str(target),
               "--top-module", "agartala_tmr_tb", "-o", "bench", f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", *sources]
    print(f"latency survey: building the bench with Verilator (log {log})", flush=True)
    with open(log, "w") as file:
        status = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT).returncode
    bench = target / "bench"
    if status != 0 or not bench.is_file():
        print(log.read_text()[-2000:])
        raise SystemExit(f"latency survey: FAIL, Verilator did not build {bench}")
    return bench


def summarize(rows, key, title):
    groups = {}
    for row in rows:
        groups.setdefault(key(row), []).append(row)
    print(f"\n{title}")
    header = f"{'size':6} {'path list 0':34} {'path list 1':34} {'blocks':>6} {'min':>4} {'mean':>6} {'max':>4}" \
             f" {'model est. max':>14}  worst block (case, block, tag)"
    print(header)
    print("-" * len(header))
    order = [f"{width}x{height}" for width, height in SIZES]
    for group in sorted(groups, key=lambda g: (order.index(g[0]), -max(r["latency"] for r in groups[g]), g)):
        members = groups[group]
        latencies = [row["latency"] for row in members]
        worst = max(members, key=lambda row: row["latency"])
        print(f"{group[0]:6} {group[1]:34} {group[2]:34} {len(members):6} {min(latencies):4}"
              f" {sum(latencies) / len(latencies):6.1f} {max(latencies):4} {max(r['estimate'] for r in members):14}"
              f"  {worst['case']} {worst['block']} 0x{worst['tag']:02x}")


def size_table(rows):
    """Largest latency per size, over every block and over the blocks whose lists both take worst_path()."""
    print("\nLatency by size, cycles (worst_path: both lists visit 1, 8, 5, 4, 4, 4 positions with a quarter cross"
          " fractional on both axes, make_cases.worst_path())")
    header = f"{'size':6} {'random':>6} {'full':>6} {'min':>4} {'mean':>6} {'max':>4} {'worst_path':>10}" \
             f" {'its max':>7}  worst block (case, block, tag)"
    print(header)
    print("-" * len(header))
    for width, height in SIZES:
        members = [row for row in rows if row["size"] == f"{width}x{height}"]
        if not members:
            continue
        latencies = [row["latency"] for row in members]
        worst = max(members, key=lambda row: row["latency"])
        paths = [row["latency"] for row in members if all(path and path["worst_path"] for path in row["paths"])]
        print(f"{f'{width}x{height}':6} {sum(row['mode'] == 'random' for row in members):6}"
              f" {sum(row['mode'] == 'full' for row in members):6} {min(latencies):4}"
              f" {sum(latencies) / len(latencies):6.1f} {max(latencies):4} {len(paths):10}"
              f" {max(paths) if paths else '-':>7}  {worst['case']} {worst['block']} 0x{worst['tag']:02x}")


def main():
    parser = argparse.ArgumentParser(
        description="Latency of lone blocks on the top-level bench, one block in flight at a time. A case is named "
                    "lat_<width>x<height>_<mode>_<seed>, and --set SIZE:MODE:CASES:FIRST_SEED writes it again.")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "latency_survey")
    parser.add_argument("--bench", type=Path, help="a bench binary already built")
    parser.add_argument("--jobs", type=int, default=2, help="cases made and run at once, 1 or 2")
    parser.add_argument("--set", action="append", default=[],
                        help="SIZE:MODE:CASES[:FIRST_SEED], MODE random (every drawn block) or full (both lists "
                             "visit 26 positions); SIZE may be 'all'")
    parser.add_argument("--blocks-per-case", type=int, default=50)
    parser.add_argument("--seed", type=int, default=1000, help="first seed of the sets without one")
    parser.add_argument("--gap", type=int, help="cycles from a result to the next block's edges "
                        "(default: the next block's band lines plus 40)")
    parser.add_argument("--reach", type=int, default=20, help="reach of the scene's target offsets, quarter samples")
    parser.add_argument("--configuration", default="4,2,2", help="weight,rounds,finest")
    parser.add_argument("--rerun", type=Path, nargs="+", help="case folders to run again, without making them")
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= 2:
        parser.error("--jobs is 1 or 2")
    configuration = tuple(int(value) for value in arguments.configuration.split(","))
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Cases to make, each with its own seed
    specs = []
    if arguments.rerun:
        specs = [{"folder": str(folder.resolve())} for folder in arguments.rerun]
    else:
        sets = [item.split(":") for item in arguments.set] or [[size, mode, str(cases)] for size, mode, cases in PLAN]
        seed = arguments.seed
        for fields in sets:
            if len(fields) not in (3, 4) or fields[1] not in MODES:
                parser.error(f"--set {':'.join(fields)}: give SIZE:MODE:CASES[:FIRST_SEED]")
            sizes = SIZES if fields[0] == "all" else [parse_size(fields[0])]
            for width, height in sizes:
                first = int(fields[3]) if len(fields) == 4 else seed
                count = int(fields[2])
                blocks = capacity(width, height, arguments.blocks_per_case)
                for number in range(count):
                    specs.append({"case": (width, height, fields[1], first + number, blocks, arguments.gap,
                                           configuration, arguments.reach)})
                if len(fields) == 3:
                    seed += count

    bench = arguments.bench.resolve() if arguments.bench else build_bench(out)
    if not bench.is_file():
        raise SystemExit(f"latency survey: FAIL, no bench at {bench}")
    period_ns = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    print(f"latency survey: {len(specs)} cases, {arguments.jobs} at a time, bench {bench}, configuration "
          f"{configuration}, out {out}", flush=True)

    started = time.time()
    outcomes = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for outcome in pool.map(job, [(out, bench, period_ns, spec) for spec in specs]):
            outcomes.append(outcome)
            state = "FAIL " + "; ".join(outcome["problems"][:3]) if outcome["problems"] else "pass"
            worst = max((row["latency"] for row in outcome["blocks"]), default=0)
            print(f"  {outcome['case']}: {len(outcome['blocks'])} blocks, worst {worst} cycles, bench"
                  f" {outcome['seconds']:.1f} s: {state}", flush=True)
    elapsed = time.time() - started

    rows = [row for outcome in outcomes for row in outcome["blocks"]]
    with open(out / "blocks.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["case", "seed", "size", "mode", "block", "tag", "latency", "model_schedule",
                         "model_estimate", "path0", "path1", "moves0", "moves1"])
        for row in rows:
            writer.writerow([row["case"], row["seed"], row["size"], row["mode"], row["block"], f"0x{row['tag']:02x}",
                             row["latency"], row["schedule"], row["estimate"],
                             path_code(row["paths"][0], True), path_code(row["paths"][1], True),
                             *(path["moves"] if path else "-" for path in row["paths"])])

    if rows:
        size_table(rows)
        summarize(rows, lambda row: (row["size"], path_code(row["paths"][0], True), path_code(row["paths"][1], True)),
                  "Latency by size and path, cycles (candidates per round; half-x or half-y where the half cross moved"
                  " the centre to a half-sample position along that axis, whole where the quarter cross is centred on a"
                  " whole sample; Nff: quarter-cross positions fractional on both axes)")

    failed = [outcome for outcome in outcomes if outcome["problems"]]
    bench_seconds = sum(outcome["seconds"] for outcome in outcomes)
    print(f"\nlatency survey: {len(rows)} blocks in {len(outcomes)} cases, {elapsed:.0f} s"
          f" ({bench_seconds:.0f} s in bench runs); table of every block in {out / 'blocks.csv'}")
    for outcome in failed:
        print(f"latency survey: {outcome['case']} failed ({outcome['log']}): {'; '.join(outcome['problems'])}")
    if failed or not rows:
        print("LATENCY SURVEY FAIL")
        return 1
    print("LATENCY SURVEY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
