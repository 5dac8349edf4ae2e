# Layout picture for the README
import subprocess
import sys

import numpy

geometry_file, work_prefix, picture_file = sys.argv[1:4]

units = {
    "u_front_end0": ("FE0", "#1f77b4"),
    "u_front_end1": ("FE1", "#17becf"),
    "u_sad": ("SAD", "#ff7f0e"),
    "u_sequencer": ("SEQ", "#2ca02c"),
    "u_writer": ("WR", "#d62728"),
    "u_template": ("TPL", "#9467bd"),
    "u_command": ("CMD", "#e377c2"),
    "u_result": ("RES", "#8c564b"),
    "other": ("", "#a8a8a8"),
}
pin_groups = {
    "cmd_": "#1a237e",
    "ref_": "#c08000",
    "rec_": "#00796b",
    "res_": "#880e4f",
    "scan_": "#555555",
    "clk": "#000000",
    "rst_n": "#e00000",
}

# Read the geometry
die = None
cells, macros, pins, marks = [], [], [], []
for line in open(geometry_file):
    kind, *fields = line.split()
    if kind == "die":
        die = [float(value) for value in fields]
        continue
    if kind == "mark":
        marks.append([float(value) for value in fields])
        continue
    name, box = fields[0], [float(value) for value in fields[1:]]
    if kind == "cell":
        cells.append((name, box))
    elif kind == "macro":
        macros.append((name, box))
    elif kind == "pin":
        pins.append((name, box))
print(f"layout_picture: {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, {len(marks)} marked cells")

# Place the die at 3 pixels a micron, with the legend on the right
scale = 3.0
margin = 24
legend_width = 196
die_width = round((die[2] - die[0]) * scale)
die_height = round((die[3] - die[1]) * scale)
width = margin + die_width + margin + legend_width
height = max(die_height + 2 * margin, 520)


def to_pixels(x, y):
    return margin + (x - die[0]) * scale, margin + (die[3] - y) * scale


def rgb(colour):
    return [int(colour[index:index + 2], 16) for index in (1, 3, 5)]


# Paint the cells, at least one pixel each
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
image[margin:margin + die_height, margin:margin + die_width] = rgb("#f2f2f2")
for unit, box in cells:
    left, top = to_pixels(box[0], box[3])
    right, bottom = to_pixels(box[2], box[1])
    left, top = int(left), int(top)
    right, bottom = max(int(right + 0.5), left + 1), max(int(bottom + 0.5), top + 1)
    image[top:bottom, left:right] = rgb(units.get(unit, units["other"])[1])
with open(work_prefix + ".ppm", "wb") as ppm:
    ppm.write(b"P6 %d %d 255\n" % (width, height))
    ppm.write(image.tobytes())

# Draw the die, macros, pins and legend over the cells
draw = ["font-family 'DejaVu Sans'", "stroke-antialias 1", "text-antialias 1"]
x0, y0 = to_pixels(die[0], die[3])
x1, y1 = to_pixels(die[2], die[1])
draw += ["fill none", "stroke black", "stroke-width 2", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]


def short_name(name):
    parts = name.split(".")
    words = [units[parts[0]][0]]
    for part in parts[1:]:
        if part == "u_macro":
            continue
        part = part.removeprefix("u_").replace("template_buffer", "tbuf").replace("band_buffer", "buf")
        words += part.split("_")
    return words


for name, box in macros:
    x0, y0 = to_pixels(box[0], box[3])
    x1, y1 = to_pixels(box[2], box[1])
    draw += ["fill #ffffffd0", "stroke #202020", "stroke-width 1.5",
             f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
    words = short_name(name)
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    draw += ["stroke none", "fill black", "font-size 13", "text-anchor middle"]
    if x1 - x0 < 60:
        # Write narrow macros' names upwards
        draw += ["push graphic-context", f"translate {centre_x + 5:.1f},{centre_y:.1f}", "rotate -90",
                 f"text 0,0 '{' '.join(words)}'", "pop graphic-context"]
    else:
        lines = [" ".join(words[:2]), " ".join(words[2:])] if len(words) > 2 else [" ".join(words)]
        for index, text in enumerate(lines):
            baseline = centre_y + 5 + (index - (len(lines) - 1) / 2) * 16
            draw.append(f"text {centre_x:.1f},{baseline:.1f} '{text}'")
draw.append("text-anchor start")


def pin_group(name):
    return next(group for group in pin_groups if name.startswith(group))


# Mark each pin with a tick outside the die edge
# Scan and reset pins sit among the others on the west edge, so their ticks go in an outer lane.
# Draw clock and reset last and thick, because each is a single pin.
for name, box in sorted(pins, key=lambda pin: pin_group(pin[0]) in ("clk", "rst_n")):
    group = pin_group(name)
    near, far = (12, 22) if group in ("scan_", "rst_n") else (1, 11)
    x, y = to_pixels((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if box[0] <= die[0] + 1:
        tick = (margin - far, y, margin - near, y)
    elif box[2] >= die[2] - 1:
        tick = (margin + die_width + near, y, margin + die_width + far, y)
    elif box[1] <= die[1] + 1:
        tick = (x, margin + die_height + near, x, margin + die_height + far)
    else:
        tick = (x, margin - far, x, margin - near)
    thickness = 4 if group in ("clk", "rst_n") else 1.5
    draw += [f"stroke {pin_groups[group]}", f"stroke-width {thickness}", "line %.1f,%.1f %.1f,%.1f" % tick]

# Circle the marked cells, which are too small to see at this scale
for box in marks:
    x, y = to_pixels((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    draw += ["fill none", "stroke #000000", "stroke-width 1.2", f"circle {x:.1f},{y:.1f} {x + 3.5:.1f},{y:.1f}"]

# Write the legend
x = margin + die_width + margin + 8
y = margin + 4
draw += ["stroke none", "fill black", "font-size 15", f"text {x},{y + 12} 'Standard cells'", "font-size 13"]
y += 26
for unit, (short, colour) in units.items():
    label = f"{unit} ({short})" if short else "other, trees, repair"
    draw += [f"fill {colour}", f"rectangle {x},{y} {x + 14},{y + 14}", "fill black", f"text {x + 22},{y + 12} '{label}'"]
    y += 21
y += 12
draw += ["font-size 15", f"text {x},{y + 12} 'Signal pins'", "font-size 13"]
y += 26
for group, colour in pin_groups.items():
    draw += [f"fill {colour}", f"rectangle {x},{y + 5} {x + 14},{y + 9}", "fill black",
             f"text {x + 22},{y + 12} '{group}'"]
    y += 21
y += 12
draw += ["font-size 15", f"text {x},{y + 12} 'Macros'", "font-size 13",
         "fill #ffffff", "stroke #202020", "stroke-width 1.5", f"rectangle {x},{y + 26} {x + 14},{y + 40}", "stroke none", "fill black",
         f"text {x + 22},{y + 38} 'SRAM, short name'",
         f"text {x},{y + 60} '{die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um die'"]
if marks:
    y += 86
    draw += ["fill none", "stroke #000000", "stroke-width 1.2", f"circle {x + 7},{y + 7} {x + 10.5},{y + 7}",
             "stroke none", "fill black", f"text {x + 22},{y + 12} 'ECO cells ({len(marks)})'"]

# Render with ImageMagick, whose policy here refuses a drawing read from a file
subprocess.run(["convert", work_prefix + ".ppm", "-draw", "\n".join(draw), picture_file], check=True)
print(f"layout_picture: wrote {picture_file}, {width} x {height} pixels")
