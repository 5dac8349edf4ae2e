#!/usr/bin/env python3
"""Tests of scripts/eco_sites.py on a small DEF and LEF written here: a new cell under a wire that stays moves
to the nearest free site clear of wires, past via pads, a placement blockage and a memory's halo; a
touched net's wire does not count; a cell with no clear site in its window goes to the fewest nets or stays;
and the script fails on a DEF or LEF that it cannot read."""
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "eco_sites.py")

LEF = """MACRO INV
  SIZE 0.108 BY 0.27 ;
END INV
MACRO FLOP
  SIZE 0.216 BY 0.27 ;
END FLOP
MACRO RAM
  SIZE 1.0 BY 1.08 ;
END RAM
"""

# Rows of 54 nm sites, 270 nm high, from x 0 to 5400 (100 sites)
ROWS = "\n".join(f"ROW ROW_{i} site 0 {i * 270} {'N' if i % 2 == 0 else 'FS'} DO 100 BY 1 STEP 54 0 ;"
                 for i in range(8))


def design(components, nets, blockages="", units=1000):
    parts = [f"VERSION 5.8 ;\nDESIGN small ;\nUNITS DISTANCE MICRONS {units} ;\nDIEAREA ( 0 0 ) ( 5400 2160 ) ;",
             ROWS, f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]
    if blockages:
        parts += [f"BLOCKAGES 1 ;\n{blockages}\nEND BLOCKAGES"]
    parts += [f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    return "\n".join(parts)


failures = []


def expect(condition, what):
    print(("ok    " if condition else "FAIL  ") + what)
    if not condition:
        failures.append(what)


def run(folder, text, new_cells, touched, window=600, lef=LEF):
    paths = {name: os.path.join(folder, name) for name in ("placed.def", "new.txt", "touched.txt", "cells.lef")}
    for name, content in (("placed.def", text), ("new.txt", "\n".join(new_cells) + "\n"),
                          ("touched.txt", "\n".join(touched) + "\n"), ("cells.lef", lef)):
        with open(paths[name], "w") as out:
            out.write(content)
    result = subprocess.run([sys.executable, SCRIPT, paths["placed.def"], paths["new.txt"], paths["touched.txt"],
                             "25", str(window), "100", paths["cells.lef"]], capture_output=True, text=True)
    sites = {}
    if result.returncode == 0:
        for line in result.stdout.splitlines():
            if not line.startswith("#"):
                name, x, y, orient, before, after, distance = line.split()
                sites[name] = (int(x), int(y), orient, int(before), int(after), int(distance))
    return result, sites


with tempfile.TemporaryDirectory() as folder:
    # A wire on M2 along row 2 from x 0 to 1500 lies over the new cell at (1080, 540). Every site of row 2
    # within reach is under it; in row 1 the pad of a via of another net at (1100, 300) comes within the margin
    # of the sites at 1026 to 1134, and in row 3 the site at 1080 is inside the memory's halo (x below 1100),
    # so the nearest clear site is (1134, 810) in row 3, 54 + 270 away.
    components = [
        "    - new1 INV + PLACED ( 1080 540 ) N ;",
        "    - old1 INV + PLACED ( 1134 540 ) N ;",
        "    - ram RAM + FIXED ( 0 1080 ) N ;",
        "    - new2 FLOP + PLACED ( 3024 540 ) N ;",
    ]
    nets = [
        "    - stays ( old1 Y ) ( x A ) + USE SIGNAL\n      + ROUTED M2 ( 0 675 ) ( 1500 675 ) ;",
        # A touched net's wire over new1 does not count; the via pad of stays2 on row 1 does
        "    - moves ( new1 Y ) ( y A ) + USE SIGNAL\n      + ROUTED M2 ( 0 603 ) ( 5000 603 ) ;",
        "    - stays2 ( old1 A ) ( z A ) + USE SIGNAL\n      + ROUTED M3 ( 1100 300 ) ( 1100 200 )\n"
        "      NEW M2 ( 1100 300 ) VIA23 ;",
        # Over new2 and every site within its window: one wire on each of rows 0 to 4 from x 2000 to 4000
        "    - wide0 ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED M2 ( 2000 135 ) ( 4000 135 ) ;",
        "    - wide4 ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED M2 ( 2000 1215 ) ( 4000 1215 ) ;",
        "    - wide1 ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED M2 ( 2000 405 ) ( 4000 405 ) ;",
        "    - wide2 ( a Y ) ( c A ) + USE SIGNAL\n      + ROUTED M1 ( 2000 675 ) ( 4000 675 ) ;",
        "    - wide3 ( a Y ) ( d A ) + USE SIGNAL\n      + ROUTED M2 ( 2000 945 ) ( 4000 945 ) ;",
    ]
    blockage = "    - PLACEMENT + SOFT RECT ( 1500 540 ) ( 1700 810 ) ;"
    result, sites = run(folder, design(components, nets, blockage), ["new1", "new2"], ["moves"])
    expect(result.returncode == 0, f"runs on a small design ({result.stderr.strip()})")
    if result.returncode == 0:
        x, y, orient, before, after, distance = sites["new1"]
        expect(before == 1 and after == 0, f"new1 had one net near it and has none after ({before}, {after})")
        expect((x, y) == (1134, 810) and orient == "FS",
               f"new1 moves to the nearest clear site past a via pad and the memory's halo, in the row's"
               f" orientation ({x} {y} {orient})")
        expect(distance == 324, f"distance in DEF units ({distance})")
        x, y, orient, before, after, distance = sites["new2"]
        expect((x, y, distance) == (3024, 540, 0) and before == after == 1,
               f"new2 with the same number of nets everywhere in its window stays ({x} {y} {before} {after})")
        summary = result.stdout.splitlines()[-1]
        expect(summary.startswith("# 2 cells, 1 moved"), f"summary line ({summary})")

    # The same with the touched list empty: the touched net's wire now counts, and the row below is no
    # longer clear
    result, sites = run(folder, design(components, nets, blockage), ["new1"], [])
    expect(result.returncode == 0 and sites["new1"][3] == 2 and sites["new1"][:2] == (1134, 810),
           f"a wire of a net not on the touched list counts ({sites.get('new1')})")

    # A window too small to reach a clear site: the cell stays
    result, sites = run(folder, design(components, nets, blockage), ["new1"], ["moves"], window=100)
    expect(result.returncode == 0 and sites["new1"][:2] == (1080, 540) and sites["new1"][5] == 0,
           f"with no better site in the window the cell stays ({sites.get('new1')})")

    # A placement blockage: rows 0 and 1 are under wires everywhere, and row 2 is clear but for a blockage
    # from x 2600 to 2850; the new cell at (2700, 0) goes to the first site of row 2 past the blockage
    components_blocked = ["    - new3 INV + PLACED ( 2700 0 ) N ;"]
    nets_blocked = ["    - low ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED M2 ( 0 135 ) ( 5000 135 ) ;",
                    "    - mid ( a Y ) ( c A ) + USE SIGNAL\n      + ROUTED M2 ( 0 405 ) ( 5000 405 ) ;"]
    blocked = "    - PLACEMENT + SOFT RECT ( 2600 540 ) ( 2850 810 ) ;"
    result, sites = run(folder, design(components_blocked, nets_blocked, blocked), ["new3"], [], window=700)
    expect(result.returncode == 0 and sites["new3"][:3] == (2862, 540, "N"),
           f"the placement blockage is kept ({sites.get('new3')})")

    # Inputs that the script cannot read make it fail
    result, _ = run(folder, design(components, nets, blockage, units=2000), ["new1"], [])
    expect(result.returncode != 0 and "units" in result.stderr, "fails on other DEF units")
    result, _ = run(folder, design(components, nets, blockage), ["new1", "ghost"], [])
    expect(result.returncode != 0 and "ghost" in result.stderr, "fails on a new cell missing from the DEF")
    result, _ = run(folder, design(components, nets, blockage), ["new1"], [], lef=LEF.replace("INV", "NAND"))
    expect(result.returncode != 0 and "LEF size" in result.stderr, "fails on a master without a LEF size")
    bad_via = nets + ["    - odd ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED M2 ( 100 100 ) VIA12_odd ;"]
    result, _ = run(folder, design(components, bad_via, blockage), ["new1"], [])
    expect(result.returncode != 0 and "VIA12_odd" in result.stderr, "fails on an unknown via on M1 or M2")
    bent = nets + ["    - bent ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED M2 ( 100 100 ) ( 200 200 ) ;"]
    result, _ = run(folder, design(components, bent, blockage), ["new1"], [])
    expect(result.returncode != 0 and "straight" in result.stderr, "fails on a segment that is not straight")

print(f"eco_sites tests: {'FAIL' if failures else 'PASS'}, {len(failures)} failed")
sys.exit(1 if failures else 0)
