# GDS read-back

import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN_NAME"]
views = os.environ["VIEWS_DIR"]
macros = os.environ["MACRO_NAMES"].split()
failures = 0


def say(message):
    print(f"readback gds: {message}", flush=True)


def mismatch(message):
    global failures
    say(f"MISMATCH: {message}")
    failures += 1


# Outline from the abstract
with open(f"{views}/{design}.lef") as lef:
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read())
if not size:
    say(f"no SIZE in {views}/{design}.lef")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

# Layout
layout = db.Layout()
layout.read(f"{views}/{design}.gds")
tops = [cell.name for cell in layout.top_cells()]
say(f"read {views}/{design}.gds: top cells {', '.join(tops)}, {layout.cells()} cells")
if tops != [design]:
    mismatch(f"the top cell is not {design} alone")
else:
    box = layout.top_cell().dbbox()
    say(f"{design} spans {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um")
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        mismatch(f"the layout's extent differs from the abstract's {width:.3f} x {height:.3f} um")

    # Memories placed as cells of their own name
    counts = {}
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        if name in macros:
            counts[name] = counts.get(name, 0) + 1
    say("memories: " + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))
    if sum(counts.values()) != 12:
        mismatch(f"{sum(counts.values())} memories placed, not 12")

say(f"{failures} mismatches" if failures else "matches the abstract")
sys.exit(1 if failures else 0)
