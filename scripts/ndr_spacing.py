#!/usr/bin/env python3
"""Spacing of the nets with a non-default rule (the clock tree's) to every other net's wires, in a routed DEF.

  ndr_spacing.py TECH.lef LAYOUT.def [START.def ...]

Every wire segment and via of a net with a NONDEFAULTRULE, outside its TAPER paths, must keep the rule's
spacing on its layer to every wire segment and via of another net. The script prints each pair that comes
closer (Euclidean distance between the two rectangles) and their count. A pair that a START.def has as well
(the same two nets, layer and shapes) is counted apart as an old pair, and only new pairs fail.
Cell pins and obstructions are not read, and neither is any special net. A segment's rectangle is its
centre line grown by half the layer's width across and by its end extensions (half the width unless given)
along; a via's are the metal rectangles of its definition, from the DEF's VIAS section or the LEF.

Ends with NDR SPACING PASS, or NDR SPACING FAIL and exit status 1; an input that it cannot read stops it with
exit status 2.
"""
import re
import sys

# Default widths of the routing layers in the technology LEF, in database units (DEF's regular wiring leaves
# them out)
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
GRID = 2000


def die(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def lef_vias(path, units):
    """Metal rectangles of each via of the LEF, by layer, in database units."""
    vias = {}
    text = open(path).read()
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
        rects = []
        for layer, coords in re.findall(r"LAYER (\S+) ;\s*((?:RECT [^;]*;\s*)+)", body):
            if layer in WIDTH:
                for rect in re.findall(r"RECT ([^;]*);", coords):
                    x1, y1, x2, y2 = (round(float(v) * units) for v in rect.split())
                    rects.append((layer, x1, y1, x2, y2))
        vias[name] = rects
    return vias


def section(text, keyword):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (keyword, keyword), text, re.S | re.M)
    if not match:
        die(f"no {keyword} section")
    return match.group(1)


def read_def(path, tech_vias):
    text = open(path).read()
    vias = dict(tech_vias)
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for name, body in re.findall(r"-\s+(\S+)(.*?);\n", section(text, "VIAS"), re.S):
            rects = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                     re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
            if "+ VIARULE" in body:
                rects = None  # generated via arrays of the supply grid: not in regular wiring
            vias[name] = [r for r in rects if r[0] in WIDTH] if rects is not None else None
    rules = {}
    if re.search(r"^NONDEFAULTRULES \d+ ;", text, re.M):
        for name, body in re.findall(r"-\s+(\S+)(.*?);\n", section(text, "NONDEFAULTRULES"), re.S):
            rules[name] = {layer: int(spacing) for layer, spacing in
                           re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", body)}
    nets = {}
    for entry in re.findall(r"-\s+(\S+[^;]*);", section(text, "NETS")):
        name = entry.split()[0].replace("\\", "")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        if "+ ROUTED" not in entry:
            nets[name] = (rule.group(1) if rule else None, [])
            continue
        nets[name] = (rule.group(1) if rule else None, shapes(name, entry.split("+ ROUTED", 1)[1], vias))
    return nets, rules


def shapes(name, wiring, vias):
    """Rectangles (layer, x1, y1, x2, y2, taper) of a net's regular wiring."""
    out = []
    tokens = re.findall(r"\(|\)|[^\s()]+", "ROUTED" + wiring)
    i = 0
    layer = None
    last = None
    taper = False
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "NEW"):
            layer = tokens[i + 1]
            if layer not in WIDTH:
                die(f"{name}: unknown layer {layer}")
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
                half = WIDTH[layer] // 2
                if y0 == y:
                    (lo, lo_ext), (hi, hi_ext) = sorted([(x0, ext0), (x, ext)])
                    out.append((layer, lo - lo_ext, y - half, hi + hi_ext, y + half, taper))
                elif x0 == x:
                    (lo, lo_ext), (hi, hi_ext) = sorted([(y0, ext0), (y, ext)])
                    out.append((layer, x - half, lo - lo_ext, x + half, hi + hi_ext, taper))
                else:
                    die(f"{name}: a segment that is not straight")
            last = (x, y, ext)
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
            i += 7
            out.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, taper))
        elif token in ("TAPERRULE", "VIRTUAL", "MASK", "STYLE", "+"):
            die(f"{name}: {token} in the wiring is not handled")
        else:
            if last is None:
                die(f"{name}: via {token} without a point")
            if vias.get(token) is None:
                die(f"{name}: via {token} has no rectangles")
            for via_layer, x1, y1, x2, y2 in vias[token]:
                out.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, taper))
            i += 1
    return out


def distance(a, b):
    dx = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    dy = max(0, max(a[2], b[2]) - min(a[4], b[4]))
    return (dx * dx + dy * dy) ** 0.5


def close_pairs(nets, rules):
    index = {}
    reach = max((s for rule in rules.values() for s in rule.values() if s < 1000), default=0)
    for name, (rule, rects) in nets.items():
        if rule is None:
            continue
        if rule not in rules:
            die(f"{name}: no rule {rule}")
        for rect in rects:
            if rect[5]:
                continue
            spacing = rules[rule].get(rect[0])
            if spacing is None:
                die(f"{name}: rule {rule} has no spacing on {rect[0]}")
            for gx in range((rect[1] - reach) // GRID, (rect[3] + reach) // GRID + 1):
                for gy in range((rect[2] - reach) // GRID, (rect[4] + reach) // GRID + 1):
                    index.setdefault((rect[0], gx, gy), []).append((name, rect, spacing))
    found = set()
    for name, (rule, rects) in nets.items():
        for rect in rects:
            for gx in range(rect[1] // GRID, rect[3] // GRID + 1):
                for gy in range(rect[2] // GRID, rect[4] // GRID + 1):
                    for owner, ruled, spacing in index.get((rect[0], gx, gy), ()):
                        if owner != name and distance(ruled, rect) < spacing:
                            found.add((owner, name, ruled[:5], rect[:5], round(distance(ruled, rect), 1), spacing))
    return found


def main():
    if len(sys.argv) < 3:
        die(__doc__)
    units = re.search(r"DATABASE MICRONS (\d+)", open(sys.argv[1]).read())
    if not units:
        die(f"{sys.argv[1]}: no DATABASE MICRONS")
    units = int(units.group(1))
    tech_vias = lef_vias(sys.argv[1], units)
    nets, rules = read_def(sys.argv[2], tech_vias)
    pairs = close_pairs(nets, rules)
    old = set()
    for start in sys.argv[3:]:
        start_nets, start_rules = read_def(start, tech_vias)
        old |= pairs & close_pairs(start_nets, start_rules)
    new = sorted(pairs - old)
    ruled = sum(1 for rule, _ in nets.values() if rule is not None)
    for owner, other, a, b, gap, spacing in new:
        print(f"{owner} {a} and {other} {b}: {gap} apart, rule spacing {spacing}")
    print(f"ndr spacing: {ruled} nets with a rule, {len(pairs)} pairs closer than the rule"
          + (f", {len(old)} of them in the start layouts" if len(sys.argv) > 3 else "")
          + f", {len(new)} new")
    print("NDR SPACING " + ("PASS" if not new else "FAIL"))
    sys.exit(1 if new else 0)


if __name__ == "__main__":
    main()
