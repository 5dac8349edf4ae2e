#!/usr/bin/env python3
# Static drop maps
import argparse
import csv
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy as np

SCALE = 3
MARGIN_TOP = 34
MARGIN_RIGHT = 150
MARGIN_BOTTOM = 8
VIRIDIS = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
OVER = (230, 30, 140)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the static drop of each rail from an ir folder")
    parser.add_argument("ir", help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("prefix", help="output path prefix; NET.png is appended")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF, for the die and the memories")
    parser.add_argument("--bumps", default="flow/bumps.csv")
    parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--run", required=True, help="run name printed on the picture")
    parser.add_argument("--nets", default="VDD,VSS")
    return parser.parse_args()


def read_layout(def_file, lef_dir):
    die = None
    macros = []
    sizes = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(fake\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as file:
        for line in file:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
                continue
            if "fake" not in line:
                continue
            match = pattern.match(line)
            if not match:
                continue
            name, cell, x, y, orient = match.groups()
            if cell not in sizes:
                with open(os.path.join(lef_dir, cell + ".lef")) as lef:
                    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups()
                sizes[cell] = (float(width), float(height))
            width, height = sizes[cell]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name.replace("\\", ""), int(x) / 1000.0, int(y) / 1000.0, width, height))
    if die is None:
        sys.exit(f"drop_map: no DIEAREA in {def_file}")
    return die, macros


def read_bumps(path):
    bumps = []
    with open(path) as file:
        for row in csv.DictReader(line for line in file if not line.startswith("#")):
            bumps.append((row["net"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"])))
    return bumps


def read_drop(path, net, supply):
    names, points = [], []
    with open(path) as file:
        reader = csv.reader(file)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected header in {path}: {header}")
        for row in reader:
            names.append(row[0])
            points.append((float(row[3]), float(row[4]), float(row[5])))
    if not points:
        sys.exit(f"drop_map: no points in {path}")
    points = np.array(points)
    reference = supply if net != "VSS" else 0.0
    drop = np.abs(reference - points[:, 2]) * 1000.0
    return names, points[:, 0], points[:, 1], drop


def colour(values, top):
    scaled = np.clip(values / top, 0.0, 1.0) * (len(VIRIDIS) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(VIRIDIS) - 2)
    fraction = (scaled - low)[..., None]
    rgb = VIRIDIS[low] * (1 - fraction) + VIRIDIS[low + 1] * fraction
    rgb[values > top] = OVER
    return rgb.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw_rectangle(image, x0, y0, x1, y1, rgb, thickness):
    height, width, _ = image.shape
    x0, x1 = sorted((max(0, x0), min(width - 1, x1)))
    y0, y1 = sorted((max(0, y0), min(height - 1, y1)))
    image[y0:y0 + thickness, x0:x1 + 1] = rgb
    image[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = rgb
    image[y0:y1 + 1, x0:x0 + thickness] = rgb
    image[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = rgb


def draw_map(net, names, xs, ys, drop, die, macros, bumps, limit_mv, run, path):
    width, height = int(round(die[0] * SCALE)), int(round(die[1] * SCALE))
    worst = int(np.argmax(drop))
    top = max(limit_mv, float(drop[worst]))

    # Bin the instance points, keeping the worst in each pixel
    grid = np.full((height, width), -1.0)
    columns = np.clip((xs * SCALE).astype(int), 0, width - 1)
    rows = np.clip(((die[1] - ys) * SCALE).astype(int), 0, height - 1)
    np.maximum.at(grid, (rows, columns), drop)

    # Fill the pixels between cell pins from their neighbours
    for _ in range(6):
        empty = grid < 0
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = neighbours[empty]

    # Paint each memory with the drop at its own supply node
    by_name = {}
    for name, value in zip(names, drop):
        by_name[name] = max(value, by_name.get(name, 0.0))
    for name, x, y, macro_width, macro_height in macros:
        if name in by_name:
            x0, x1 = int(x * SCALE), int((x + macro_width) * SCALE)
            y0, y1 = int((die[1] - y - macro_height) * SCALE), int((die[1] - y) * SCALE)
            grid[y0:y1, x0:x1] = by_name[name]

    picture = np.full((height, width, 3), 200, np.uint8)
    filled = grid >= 0
    picture[filled] = colour(grid[filled], top)
    for name, x, y, macro_width, macro_height in macros:
        draw_rectangle(picture, int(x * SCALE), int((die[1] - y - macro_height) * SCALE),
                       int((x + macro_width) * SCALE), int((die[1] - y) * SCALE), (235, 235, 235), 1)

    # Bump pads, this rail's solid and the other rail's dashed
    for bump_net, x, y, pad in bumps:
        x0, x1 = int((x - pad / 2) * SCALE), int((x + pad / 2) * SCALE)
        y0, y1 = int((die[1] - y - pad / 2) * SCALE), int((die[1] - y + pad / 2) * SCALE)
        if bump_net == net:
            draw_rectangle(picture, x0, y0, x1, y1, (255, 255, 255), 2)
        else:
            for start in range(x0, x1, 6):
                picture[[y0, y1], start:min(start + 3, x1)] = (20, 20, 20)
            for start in range(y0, y1, 6):
                picture[start:min(start + 3, y1), [x0, x1]] = (20, 20, 20)

    # Worst point
    column, row = columns[worst], rows[worst]
    for offset in range(-7, 8):
        for thickness in (-1, 0, 1):
            picture[np.clip(row + offset, 0, height - 1), np.clip(column + offset + thickness, 0, width - 1)] = (255, 255, 255)
            picture[np.clip(row + offset, 0, height - 1), np.clip(column - offset + thickness, 0, width - 1)] = (255, 255, 255)

    # Frame with the colour bar
    canvas = np.full((height + MARGIN_TOP + MARGIN_BOTTOM, width + MARGIN_RIGHT, 3), 255, np.uint8)
    canvas[MARGIN_TOP:MARGIN_TOP + height, :width] = picture
    bar_x = width + 20
    values = np.linspace(top, 0, height)
    canvas[MARGIN_TOP:MARGIN_TOP + height, bar_x:bar_x + 18] = colour(values, top)[:, None, :]
    limit_row = MARGIN_TOP + int(round((1 - limit_mv / top) * (height - 1)))
    canvas[limit_row - 1:limit_row + 1, bar_x - 4:bar_x + 22] = (0, 0, 0)

    labels = [(f"{net} static drop, {run}", 6, 22, 15)]
    for fraction in (0, 0.25, 0.5, 0.75, 1.0):
        row = MARGIN_TOP + int(round(fraction * (height - 1)))
        labels.append((f"{top * (1 - fraction):.1f} mV", bar_x + 24, row + 5, 12))
    labels.append((f"limit {limit_mv:.1f}", bar_x + 24, limit_row - 6, 12))
    labels.append((f"worst {drop[worst]:.1f} mV", width - 150, 22, 13))
    return canvas, labels, (names[worst], xs[worst], ys[worst], float(drop[worst]))


def annotate(canvas, labels, path):
    with tempfile.NamedTemporaryFile(suffix=".png", delete=False) as raw:
        write_png(raw.name, canvas)
    command = ["convert", raw.name, "-font", "DejaVu-Sans", "-fill", "black"]
    for text, x, y, size in labels:
        command += ["-pointsize", str(size), "-annotate", f"+{x}+{y}", text]
    command += ["-colors", "96", "PNG8:" + path]
    result = subprocess.run(command, capture_output=True, text=True)
    os.unlink(raw.name)
    if result.returncode != 0:
        sys.exit(f"drop_map: convert failed: {result.stderr.strip()}")


def main():
    arguments = parse_arguments()
    die, macros = read_layout(arguments.def_file, arguments.lef_dir)
    bumps = read_bumps(arguments.bumps)
    limit_mv = arguments.limit_pct / 100.0 * arguments.supply * 1000.0
    print(f"drop_map: die {die[0]} x {die[1]} um, {len(macros)} memories, {len(bumps)} bumps, limit {limit_mv:.2f} mV")
    for net in arguments.nets.split(","):
        names, xs, ys, drop = read_drop(os.path.join(arguments.ir, f"{net}.voltage.csv"), net, arguments.supply)
        path = f"{arguments.prefix}{net}.png"
        canvas, labels, worst = draw_map(net, names, xs, ys, drop, die, macros, bumps, limit_mv, arguments.run, path)
        annotate(canvas, labels, path)
        name, x, y, value = worst
        percent = value / (arguments.supply * 1000.0) * 100.0
        over = 100.0 * np.mean(drop > limit_mv)
        verdict = "under" if value <= limit_mv else "OVER"
        print(f"drop_map: {net} worst {value:.2f} mV ({percent:.2f}%) at {name} ({x:.3f}, {y:.3f}), "
              f"{over:.1f}% of {len(drop)} points over the limit, {verdict}; wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
