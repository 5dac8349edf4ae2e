# GDS stream-out

import os
import re
import sys
import tempfile
import time

import klayout.db as db

start = time.time()


def progress(message):
    print(f"gds: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"gds: ERROR {message}", flush=True)
    sys.exit(1)


# Read one file, echo the reader's messages and return its warnings.
# KLayout prints them on stdout without raising, so the file descriptor is caught around the call.
def read_layout(layout, path, options):
    sys.stdout.flush()
    saved = os.dup(1)
    with tempfile.TemporaryFile(mode="w+") as log:
        os.dup2(log.fileno(), 1)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        log.seek(0)
        messages = log.read().splitlines()
    for line in messages:
        print(f"  {line}")
    return [line for line in messages if line.startswith("Warning")]


# Inputs
design = os.environ["DESIGN_NAME"]
def_file, gds_file = sys.argv[1:3]
tech_file = os.environ["KLAYOUT_TECH"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
macros = os.environ["MACRO_NAMES"].split()

# Check every input
missing = [path for path in [def_file, tech_file] + lefs + cell_gds if not os.path.isfile(path)]
if missing:
    fail("missing input: " + " ".join(missing))

# Give the LEFs by absolute path and read no LEF beside the DEF.
# The .lyt's own LEF paths count from the DEF's folder, and a via missed there is only a warning.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

# Read the DEF
progress(f"reading {def_file} with {len(lefs)} LEF files")
layout = db.Layout()
warnings = read_layout(layout, def_file, options)

# The DEF is in nm and the kit's GDS in quarter nm, so the reader scales the DEF by 4 and says so
unexpected = [line for line in warnings if not line.startswith("Warning: DEF UNITS does not match reader DBU")]
if unexpected:
    fail(f"{len(unexpected)} reader warnings on {def_file}, first: {unexpected[0]}")

if layout.cell(design) is None:
    fail(f"{def_file} has no design {design}")

# Empty every LEF macro's cell, keeping the DEF's via cells, so that the GDS fills it
lef_macros = set()
for path in lefs:
    with open(path) as lef:
        lef_macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
used = [cell for cell in layout.each_cell() if cell.name in lef_macros]
for cell in used:
    cell.clear()
instances = sum(1 for cell in used for _ in cell.each_parent_inst())
progress(f"{design}: {instances} instances of {len(used)} cells")

# Merge the standard cells of every threshold voltage
for path in cell_gds:
    progress(f"merging {path}")
    warnings = read_layout(layout, path, db.LoadLayoutOptions())
    if warnings:
        fail(f"{len(warnings)} reader warnings on {path}, first: {warnings[0]}")

# Drop the libraries' unused cells
unused = [cell.cell_index() for cell in layout.top_cells() if cell.name != design]
layout.prune_cells(unused, -1)
progress("dropped the unused library cells")

# Every used cell needs its layout, except the memory macros, which the kit ships without GDS
no_layout = sorted(cell.name for cell in used if cell.is_empty() and cell.name not in macros)
if no_layout:
    fail(f"{len(no_layout)} cells have no GDS: " + " ".join(no_layout))
for cell in used:
    if cell.name in macros and cell.is_empty():
        count = sum(1 for _ in cell.each_parent_inst())
        progress(f"macro {cell.name}: {count} instances, left as an empty cell")

if [cell.name for cell in layout.top_cells()] != [design]:
    fail("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))

# Write the stream
layout.write(gds_file)
cells = sum(1 for _ in layout.each_cell())
progress(f"wrote {gds_file}, {cells} cells, {os.path.getsize(gds_file) / 1e6:.0f} MB")
