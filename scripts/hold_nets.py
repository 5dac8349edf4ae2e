#!/usr/bin/env python3
"""DEF work for routing a few nets of a routed block with every other net held where it is, and for giving
back their wires to nets that a route moved.

  hold_nets.py hold EDITED.def LIST HELD.def
      Writes EDITED.def with every routed net that is not on LIST moved into SPECIALNETS, its wires and vias
      as special wires of the same shapes, so that the detailed router treats them as fixed shapes and routes
      the listed nets alone.
  hold_nets.py pick ROUTED.def LIST PICKED.def
      Writes the header and the NETS entries of the listed nets of ROUTED.def, for the route step to copy
      into its database.
  hold_nets.py check EDITED.def ROUTED.def SPLICED.def LIST
      Fails unless every net of SPLICED.def has the wiring of ROUTED.def if it is on LIST, and of EDITED.def
      if not, and the three name the same nets.
  hold_nets.py changed EDITED.def ROUTED.def LIST CHANGED
      Writes to CHANGED the nets that are not on LIST and whose entry (connections and wiring) differs
      between EDITED.def and ROUTED.def; fails unless the two name the same nets.
  hold_nets.py near RESTORED.def CHANGED.def CELLS BOXES
      Writes to BOXES (x1 y1 x2 y2 a line, in database units) the tiles of a fixed grid that hold a place,
      grown by NEAR, where a wire or via of a net of RESTORED.def comes within NEAR of a wire or via of a
      net of CHANGED.def or of a cell outline listed in CELLS (the same four numbers a line). A design rule
      check inside them covers every place where the two sets of shapes can interact.

LIST holds one net name per line, as the database prints it (brackets without DEF's escapes). The DEF files
are those that OpenROAD's write_def prints: regular wiring as paths of points and vias with optional
extensions, RECT patches and TAPER; anything else stops the script.
"""
import re
import sys

# Default widths of the routing layers in the technology LEF (DEF's regular wiring leaves them out). The
# clock tree's non-default rules have the same widths and double spacing, and hold keeps their widths.
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


# Default spacing of the routing layers in the technology LEF. A held net with a non-default rule keeps the
# rule's wider spacing through a routing blockage over each of its segments outside the tapers near its pins,
# wider by the difference on each side and with the layer's default width for its design rules.
SPACING = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def rule_spacing(lines):
    """Spacing of each non-default rule on each layer, from the NONDEFAULTRULES section."""
    rules = {}
    if not any(line.startswith("NONDEFAULTRULES ") for line in lines):
        return rules
    start, end = section(lines, "NONDEFAULTRULES")
    for entry in entries(lines, start, end):
        name = entry_name(entry)
        rules[name] = {layer: int(spacing) for layer, spacing in
                       re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", entry)}
    return rules


def read_list(path):
    return set(line.strip() for line in open(path) if line.strip())


def plain(name):
    return name.replace("\\", "")


def section(lines, keyword):
    """Index of a section's first line and of its END line."""
    start = next(i for i, line in enumerate(lines) if line.startswith(keyword + " "))
    end = lines.index("END " + keyword, start)
    return start, end


def entries(lines, start, end):
    """The section's entries, each as its text without the closing semicolon."""
    body = "\n".join(lines[start + 1:end])
    return [e.strip() for e in re.split(r";\s*\n", body + "\n") if e.strip()]


def entry_name(entry):
    return re.match(r"-\s+(\S+)", entry).group(1)


def special_wiring(routing, name, boxes=None):
    """Regular wiring (the text from ROUTED on) as special wiring statements of the same shapes. A special
    path ends flush with its points, so each segment carries the extensions of its two ends. With a list in
    boxes, each segment of a path without TAPER adds its layer and rectangle to it."""
    out = []
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    i = 0
    layer = None
    last = None
    taper = False
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "NEW"):
            layer = tokens[i + 1]
            if layer not in WIDTH:
                sys.exit(f"{name}: unknown layer {layer}")
            last = None
            taper = False
            i += 2
        elif token == "TAPER":
            taper = True
            i += 1
        elif token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            i = close + 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else WIDTH[layer] // 2
            if last is not None:
                x0, y0, ext0 = last
                width = WIDTH[layer]
                if y0 == y:
                    (lo, lo_ext), (hi, hi_ext) = sorted([(x0, ext0), (x, ext)])
                    out.append(f"NEW {layer} {width} ( {lo - lo_ext} {y} ) ( {hi + hi_ext} {y} )")
                    box = (lo - lo_ext, y - width // 2, hi + hi_ext, y + width // 2)
                elif x0 == x:
                    (lo, lo_ext), (hi, hi_ext) = sorted([(y0, ext0), (y, ext)])
                    out.append(f"NEW {layer} {width} ( {x} {lo - lo_ext} ) ( {x} {hi + hi_ext} )")
                    box = (x - width // 2, lo - lo_ext, x + width // 2, hi + hi_ext)
                else:
                    sys.exit(f"{name}: a segment that is not straight")
                if boxes is not None and not taper:
                    boxes.append((layer, box))
            last = (x, y, ext)
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
            i += 7
            x1, y1, x2, y2 = last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2
            if (y2 - y1) % 2 == 0 and ((y2 - y1) <= (x2 - x1) or (x2 - x1) % 2):
                out.append(f"NEW {layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
            elif (x2 - x1) % 2 == 0:
                out.append(f"NEW {layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
            else:
                sys.exit(f"{name}: a patch with two odd sides")
        elif token in ("TAPERRULE", "VIRTUAL", "MASK", "STYLE", "+"):
            sys.exit(f"{name}: {token} in the wiring is not handled")
        else:
            # a via at the last point; the path goes on from there on the via's other layer
            if last is None:
                sys.exit(f"{name}: via {token} without a point")
            out.append(f"NEW {layer} 0 ( {last[0]} {last[1]} ) {token}")
            i += 1
    return out


def hold(source, list_path, target):
    listed = read_list(list_path)
    lines = open(source).read().split("\n")
    snet_start, snet_end = section(lines, "SPECIALNETS")
    net_start, net_end = section(lines, "NETS")
    if net_start < snet_end:
        sys.exit("NETS comes before SPECIALNETS")
    rules = rule_spacing(lines)
    kept, held, blockages = [], [], []
    unrouted = 0
    for entry in entries(lines, net_start, net_end):
        name = entry_name(entry)
        if plain(name) in listed:
            kept.append(entry)
        elif "+ ROUTED" not in entry:
            unrouted += 1
            kept.append(entry)
        else:
            head, routing = entry.split("+ ROUTED", 1)
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
            head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
            boxes = [] if rule else None
            wiring = special_wiring("ROUTED" + routing, name, boxes)
            for layer, (x1, y1, x2, y2) in boxes or []:
                if rule.group(1) not in rules or layer not in rules[rule.group(1)]:
                    sys.exit(f"{name}: rule {rule.group(1)} has no spacing on {layer}")
                extra = rules[rule.group(1)][layer] - SPACING[layer]
                if extra > 0:
                    blockages.append(f"    - LAYER {layer} + DESIGNRULEWIDTH {WIDTH[layer]} "
                                     f"RECT ( {x1 - extra} {y1 - extra} ) ( {x2 + extra} {y2 + extra} ) ;")
            wiring[0] = wiring[0].replace("NEW", "+ ROUTED", 1)
            held.append(head + "\n      " + "\n      ".join(wiring))
    found = set(plain(entry_name(e)) for e in kept)
    missing = listed - found
    if missing:
        sys.exit(f"{len(missing)} listed nets are not in {source}, such as {sorted(missing)[0]}")
    count = int(lines[snet_start].split()[1]) + len(held)
    if blockages:
        if not any(line.startswith("BLOCKAGES ") for line in lines):
            sys.exit("no BLOCKAGES section to add the rules' spacing to")
        block_start, block_end = section(lines, "BLOCKAGES")
        if block_end > snet_start:
            sys.exit("BLOCKAGES comes after SPECIALNETS")
        blocked = int(lines[block_start].split()[1]) + len(blockages)
        lines = lines[:block_start] + [f"BLOCKAGES {blocked} ;"] + lines[block_start + 1:block_end] + blockages \
            + lines[block_end:]
        snet_start, snet_end = section(lines, "SPECIALNETS")
        net_start, net_end = section(lines, "NETS")
    out = lines[:snet_start] + [f"SPECIALNETS {count} ;"] + lines[snet_start + 1:snet_end]
    out += ["    " + h + " ;" for h in held] + lines[snet_end:net_start]
    out += [f"NETS {len(kept)} ;"] + ["    " + k + " ;" for k in kept] + lines[net_end:]
    open(target, "w").write("\n".join(out))
    print(f"hold: {len(held)} nets held as special wires, {len(blockages)} blockages keep the spacing of "
          f"non-default rules, {len(kept) - unrouted} listed nets to route, {unrouted} other nets without wires")


def pick(source, list_path, target):
    listed = read_list(list_path)
    lines = open(source).read().split("\n")
    header = []
    for line in lines:
        if line.startswith("COMPONENTS"):
            break
        if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b", line):
            header.append(line)
    start, end = section(lines, "NETS")
    picked = [e for e in entries(lines, start, end) if plain(entry_name(e)) in listed]
    if len(picked) != len(listed):
        sys.exit(f"pick: {len(picked)} of {len(listed)} listed nets found in {source}")
    unrouted = [entry_name(e) for e in picked if "+ ROUTED" not in e]
    if unrouted:
        sys.exit(f"pick: {len(unrouted)} listed nets have no wires, such as {unrouted[0]}")
    out = header + [f"NETS {len(picked)} ;"] + ["    " + e + " ;" for e in picked] + ["END NETS", "END DESIGN", ""]
    open(target, "w").write("\n".join(out))
    print(f"pick: {len(picked)} nets")


def nets(path):
    lines = open(path).read().split("\n")
    start, end = section(lines, "NETS")
    return {plain(entry_name(e)): " ".join(e.split()) for e in entries(lines, start, end)}


def check(edited_path, routed_path, spliced_path, list_path):
    listed = read_list(list_path)
    edited, routed, spliced = nets(edited_path), nets(routed_path), nets(spliced_path)
    if set(spliced) != set(edited):
        sys.exit(f"check: {spliced_path} and {edited_path} name different nets")
    wrong = [name for name, entry in spliced.items()
             if entry != (routed.get(name) if name in listed else edited[name])]
    if wrong:
        sys.exit(f"check: {len(wrong)} nets differ from their source, such as {wrong[0]}")
    print(f"check: {len(listed)} nets as routed, {len(spliced) - len(listed)} as before the route")


# Reach of a rule between two shapes in database units (1 um, over every spacing rule of the layers in use),
# and the half size of the square that stands for a via's largest enclosure
NEAR = 1000
VIA_HALF = 60
GRID = 5000
TILE = 30000


def shapes(path):
    """Boxes of every wire segment, patch and via of the nets of a DEF file, by net."""
    lines = open(path).read().split("\n")
    start, end = section(lines, "NETS")
    found = {}
    for entry in entries(lines, start, end):
        name = plain(entry_name(entry))
        if "+ ROUTED" not in entry:
            continue
        tokens = re.findall(r"\(|\)|[^\s()]+", "ROUTED" + entry.split("+ ROUTED", 1)[1])
        boxes = []
        i = 0
        layer = None
        last = None
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "NEW"):
                layer = tokens[i + 1]
                if layer not in WIDTH:
                    sys.exit(f"{name}: unknown layer {layer}")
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
                half = WIDTH[layer] // 2 + (int(values[2]) if len(values) > 2 else WIDTH[layer] // 2)
                if last is not None:
                    boxes.append((min(x, last[0]) - half, min(y, last[1]) - half,
                                  max(x, last[0]) + half, max(y, last[1]) + half))
                last = (x, y)
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
                i += 7
                boxes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            elif token in ("TAPERRULE", "VIRTUAL", "MASK", "STYLE", "+"):
                sys.exit(f"{name}: {token} in the wiring is not handled")
            else:
                if last is None:
                    sys.exit(f"{name}: via {token} without a point")
                boxes.append((last[0] - VIA_HALF, last[1] - VIA_HALF, last[0] + VIA_HALF, last[1] + VIA_HALF))
                i += 1
        found[name] = boxes
    return found


def grid_cells(box, grow, size):
    x1, y1, x2, y2 = box
    return {(gx, gy) for gx in range((x1 - grow) // size, (x2 + grow) // size + 1)
            for gy in range((y1 - grow) // size, (y2 + grow) // size + 1)}


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def near(restored_path, changed_path, cells_path, target):
    restored = [b for boxes in shapes(restored_path).values() for b in boxes]
    changed = [b for boxes in shapes(changed_path).values() for b in boxes]
    for line in open(cells_path):
        if line.strip():
            changed.append(tuple(int(v) for v in line.split()))
    index = {}
    for box in changed:
        for cell in grid_cells(box, NEAR, GRID):
            index.setdefault(cell, []).append(box)
    tiles = set()
    places = 0
    for box in restored:
        grown = (box[0] - NEAR, box[1] - NEAR, box[2] + NEAR, box[3] + NEAR)
        for cell in grid_cells(box, 0, GRID):
            for other in index.get(cell, ()):
                if overlap(grown, other):
                    places += 1
                    both = (max(grown[0], other[0]), max(grown[1], other[1]),
                            min(grown[2], other[2]), min(grown[3], other[3]))
                    tiles |= grid_cells(both, NEAR, TILE)
    boxes = sorted((x * TILE, y * TILE, (x + 1) * TILE, (y + 1) * TILE) for x, y in tiles)
    open(target, "w").write("".join(" ".join(str(v) for v in box) + "\n" for box in boxes))
    print(f"near: {places} places where the two sets of shapes come within {NEAR} of each other, "
          f"in {len(boxes)} tiles of {TILE} a side")


def changed(edited_path, routed_path, list_path, target):
    listed = read_list(list_path)
    edited, routed = nets(edited_path), nets(routed_path)
    if set(routed) != set(edited):
        sys.exit(f"changed: {routed_path} and {edited_path} name different nets")
    moved = sorted(name for name, entry in routed.items() if name not in listed and entry != edited[name])
    open(target, "w").write("".join(name + "\n" for name in moved))
    print(f"changed: {len(moved)} nets off the list differ, {len(listed)} listed")


if __name__ == "__main__":
    commands = {"hold": (hold, 3), "pick": (pick, 3), "check": (check, 4), "changed": (changed, 4), "near": (near, 4)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        sys.exit(__doc__)
    commands[sys.argv[1]][0](*sys.argv[2:])
