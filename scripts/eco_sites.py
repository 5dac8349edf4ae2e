#!/usr/bin/env python3
"""Free sites for an ECO's new cells away from the wires that stay.

  eco_sites.py PLACED.def NEW_CELLS TOUCHED MARGIN WINDOW HALO LEF... > SITES

PLACED.def is the block after the new cells were legalized, with the wires of every net still in it. For each
cell on NEW_CELLS (one name per line) the script looks for the nearest free site of its rows, at most WINDOW
nanometres away in x and in y from where the legalizer put it, where no wire or via pad on M1 or M2 of a net
that is not on TOUCHED comes within MARGIN nanometres of the cell's outline. Those nets keep their wires in
the route that follows, and a wire over a new cell's pins or obstructions, or next to them, is what makes the
router move them. A cell with no such site in the window goes to the site of its window with the fewest such
nets, the place where it is if that is as good.

Each line of SITES reads: name x y orientation nets_before nets_after distance, in DEF units; the last line
sums them up. A site is free when the cell lies on one row inside its extent, overlaps no other cell (new
cells count where they are until they move, the wider ones first), keeps HALO nanometres from the memories (cells
taller than a row) and stays out of placement blockages.
"""
import re
import sys

BIN = 2000  # size of the spatial bins in DEF units

# Pads of the technology's vias on M1 and M2, as half width and half height (VIA12 and VIA23 of the
# technology LEF); wiring that uses another via on these layers stops the script.
VIA_PADS = {"VIA12": [(9, 11), (14, 9)], "VIA23": [(14, 9)]}
WIDTH = {"M1": 18, "M2": 18}


def fail(message):
    sys.exit(f"eco_sites: {message}")


def read_lefs(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))
    return sizes


def section(text, keyword):
    start = re.search(rf"^{keyword} \d+ ;$", text, re.M)
    if not start:
        fail(f"no {keyword} section")
    end = text.index(f"\nEND {keyword}", start.end())
    return text[start.end():end]


def bins_of(box):
    for bx in range(box[0] // BIN, box[2] // BIN + 1):
        for by in range(box[1] // BIN, box[3] // BIN + 1):
            yield bx, by


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wire_shapes(routing, name):
    """M1 and M2 shapes of one net's regular wiring (paths, vias and patches) as boxes."""
    shapes = []
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    i = 0
    layer = None
    last = None
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[i + 1]
            last = None
            i += 2
        elif token == "TAPER":
            i += 1
        elif token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            i = close + 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if layer in WIDTH:
                ext = int(values[2]) if len(values) > 2 else WIDTH[layer] // 2
                half = WIDTH[layer] // 2
                if last is None:
                    pass
                elif y == last[1]:
                    shapes.append((min(x, last[0]) - ext, y - half, max(x, last[0]) + ext, y + half))
                elif x == last[0]:
                    shapes.append((x - half, min(y, last[1]) - ext, x + half, max(y, last[1]) + ext))
                else:
                    fail(f"{name}: a segment that is not straight")
            last = (x, y)
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
            i += 7
            if layer in WIDTH:
                shapes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
        elif token in ("TAPERRULE", "VIRTUAL", "MASK", "STYLE", "+", "SHAPE"):
            fail(f"{name}: {token} in the wiring is not handled")
        else:
            if last is None:
                fail(f"{name}: via {token} without a point")
            if token in VIA_PADS:
                for half_x, half_y in VIA_PADS[token]:
                    shapes.append((last[0] - half_x, last[1] - half_y, last[0] + half_x, last[1] + half_y))
            elif re.match(r"(?i)via(1_?2|2_?3)", token) or layer in WIDTH:
                fail(f"{name}: via {token} on M1 or M2 is not known")
            i += 1
    return shapes


def main():
    if len(sys.argv) < 8:
        fail("usage: eco_sites.py PLACED.def NEW_CELLS TOUCHED MARGIN WINDOW HALO LEF...")
    def_path, cells_path, touched_path = sys.argv[1:4]
    margin, window, halo = (int(value) for value in sys.argv[4:7])
    sizes = read_lefs(sys.argv[7:])
    new_cells = [line.strip() for line in open(cells_path) if line.strip()]
    touched = set(line.strip() for line in open(touched_path) if line.strip())
    if not new_cells:
        fail("no new cells")
    text = open(def_path).read()
    if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;$", text, re.M):
        fail("DEF units are not 1000 per micron")

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(x) + int(count) * int(step), int(step), orient))
    if not rows:
        fail("no rows")
    row_height = min(abs(a[0] - b[0]) for a in rows for b in rows if a[0] != b[0])

    blockages = []
    if "\nBLOCKAGES " in text:
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section(text, "BLOCKAGES")):
            blockages.append(tuple(int(v) for v in match.groups()))

    occupied = {}
    placed = {}
    memories = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?) ;$", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        where = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not where:
            if name in new_cells:
                fail(f"{name} is not placed")
            continue
        if master not in sizes:
            fail(f"no LEF size of {master}")
        x, y, orient = int(where.group(2)), int(where.group(3)), where.group(4)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if height > row_height:
            memories.append(box)
        if name in new_cells:
            placed[name] = (master, x, y, orient)
            continue
        for key in bins_of(box):
            occupied.setdefault(key, []).append(box)
    missing = [name for name in new_cells if name not in placed]
    if missing:
        fail(f"new cells not in the DEF: {' '.join(missing[:5])}")
    for box in memories:
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for key in bins_of(grown):
            occupied.setdefault(key, []).append(grown)

    wires = {}
    nets = section(text, "NETS")
    for entry in re.split(r";\s*\n", nets + "\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = re.match(r"-\s+(\S+)", entry).group(1).replace("\\", "")
        if name in touched or "+ ROUTED" not in entry:
            continue
        routing = "ROUTED" + entry.split("+ ROUTED", 1)[1]
        routing = re.split(r"\n\s*\+ (?!ROUTED)", routing)[0]
        for shape in wire_shapes(routing, name):
            for key in bins_of(shape):
                wires.setdefault(key, []).append((shape, name))

    def hazard(box):
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        hits = set()
        for key in bins_of(grown):
            for shape, net in wires.get(key, ()):
                if overlap(shape, grown):
                    hits.add(net)
        return hits

    # New cells count where they are until they move
    current = {name: (x, y, x + sizes[master][0], y + sizes[master][1])
               for name, (master, x, y, orient) in placed.items()}

    def free(box, name):
        if any(overlap(box, blockage) for blockage in blockages):
            return False
        if any(other != name and overlap(box, taken) for other, taken in current.items()):
            return False
        for key in bins_of(box):
            for other in occupied.get(key, ()):
                if overlap(box, other):
                    return False
        return True

    near = set()
    order = sorted(new_cells, key=lambda name: -sizes[placed[name][0]][0])
    results = {}
    for name in order:
        master, x0, y0, orient0 = placed[name]
        width, height = sizes[master]
        before = len(hazard((x0, y0, x0 + width, y0 + height)))
        candidates = []
        for y, left, right, step, orient in rows:
            if abs(y - y0) > window:
                continue
            first = max(left, left + ((x0 - window - left + step - 1) // step) * step)
            for x in range(first, min(right - width, x0 + window) + 1, step):
                candidates.append((abs(x - x0) + abs(y - y0), y, x, orient))
        candidates.sort()
        best = None
        for distance, y, x, orient in candidates:
            box = (x, y, x + width, y + height)
            if not free(box, name):
                continue
            nets_here = len(hazard(box))
            if best is None or nets_here < best[0]:
                best = (nets_here, x, y, orient, distance)
            if nets_here == 0:
                break
        if best is None:
            fail(f"{name}: no free site within {window} of its place")
        if best[0] >= before:
            best = (before, x0, y0, orient0, 0)
        nets_after, x, y, orient, distance = best
        current[name] = (x, y, x + width, y + height)
        results[name] = (x, y, orient, before, nets_after, distance)
        near |= hazard((x, y, x + width, y + height))

    total = [0, 0, 0, 0]
    for name in new_cells:
        x, y, orient, before, after, distance = results[name]
        print(name, x, y, orient, before, after, distance)
        total[0] += before
        total[1] += after
        total[2] += distance
        total[3] += distance > 0
    print(f"# {len(new_cells)} cells, {total[3]} moved from the legalized place by {total[2]} in all;"
          f" neighbour nets near them {total[0]} before, {total[1]} after (counted per cell);"
          f" {len(near)} nets near them after")


if __name__ == "__main__":
    main()
