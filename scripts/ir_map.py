#!/usr/bin/env python3
"""Draws one rail's static drop with its scale in mV, the worst node and the bumps.

usage: scripts/ir_map.py VOLTAGE_CSV NET SUPPLY_V LIMIT_MV BUMPS_TOML DIE_W DIE_H TITLE OUT_PNG

VOLTAGE_CSV holds the M1 node voltages of the rail (columns Instance, Terminal, Layer,
X location, Y location, Voltage, in um and V), as OpenROAD's analyze_power_grid writes them.
BUMPS_TOML lists each net's feed points under its bump pads.
"""
import csv
import pathlib
import struct
import subprocess
import sys
import tempfile
import tomllib
import zlib

import numpy

BIN_UM = 1.0
SCALE = 4
PAD_UM = 16.0
BAR_WIDTH = 24
MARGIN = 16
RIGHT = 150
TOP = 44
BOTTOM = 40


def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.35, (40, 170, 200)), (0.6, (60, 200, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def bumps(path):
    """Pad centres of each net, from the feed points grouped under their pads."""
    with open(path, "rb") as file:
        sources = tomllib.load(file)["power"]["sources"]
    pads = {}
    for net, points in sources.items():
        groups = []
        for _, x, y in points:
            for group in groups:
                if abs(group[0][0] - x) < PAD_UM and abs(group[0][1] - y) < PAD_UM:
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        pads[net] = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group)) for group in groups]
    return pads


def main():
    path, net, supply, limit_mv = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    bump_file, die_width, die_height, title, out = sys.argv[5], float(sys.argv[6]), float(sys.argv[7]), sys.argv[8], sys.argv[9]

    xs, ys, drops, names = [], [], [], []
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            names.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(voltage)
    if not drops:
        sys.exit(f"no nodes in {path}")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)

    # a ground rail rises from 0 V, a supply rail falls from the supply
    ground = numpy.median(drops) < supply / 2
    drops = 1000.0 * (drops if ground else supply - drops)
    peak = int(drops.argmax())
    worst = drops[peak]
    full_scale = max(limit_mv, worst) * 1.05

    # map, worst drop of each bin
    columns = int(die_width / BIN_UM) + 1
    rows = int(die_height / BIN_UM) + 1
    binned = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(binned, ((ys / BIN_UM).astype(int).clip(0, rows - 1), (xs / BIN_UM).astype(int).clip(0, columns - 1)), drops)
    pixels = numpy.full((rows, columns, 3), 235.0)
    for row, column in zip(*numpy.nonzero(binned >= 0)):
        pixels[rows - 1 - row, column] = colour(binned[row, column] / full_scale)
    pixels = pixels.repeat(SCALE, axis=0).repeat(SCALE, axis=1)

    # canvas with room for the scale and the labels
    height = rows * SCALE + TOP + BOTTOM
    width = columns * SCALE + MARGIN + RIGHT
    canvas = numpy.full((height, width, 3), 255.0)
    canvas[TOP:TOP + rows * SCALE, MARGIN:MARGIN + columns * SCALE] = pixels
    bar_x = MARGIN + columns * SCALE + 20
    bar_height = rows * SCALE
    for offset in range(bar_height):
        canvas[TOP + offset, bar_x:bar_x + BAR_WIDTH] = colour(1.0 - offset / bar_height)

    def to_pixel(x, y):
        return MARGIN + x / BIN_UM * SCALE, TOP + (die_height - y) / BIN_UM * SCALE

    # overlay: bumps, worst node, scale ticks, labels
    draw = ["font DejaVu-Sans", "font-size 13", "stroke-width 2", "fill none"]
    half = PAD_UM / 2 / BIN_UM * SCALE
    for pad_net, centres in bumps(bump_file).items():
        draw.append(f"stroke {'black' if pad_net == net else 'gray50'}")
        for x, y in centres:
            px, py = to_pixel(x, y)
            draw.append(f"rectangle {px - half:.0f},{py - half:.0f} {px + half:.0f},{py + half:.0f}")
            draw.append(f"text {px - half + 3:.0f},{py - half + 14:.0f} '{pad_net}'")
    px, py = to_pixel(xs[peak], ys[peak])
    draw += ["stroke magenta", "stroke-width 3", f"circle {px:.0f},{py:.0f} {px + 10:.0f},{py:.0f}",
             f"line {px - 16:.0f},{py:.0f} {px + 16:.0f},{py:.0f}", f"line {px:.0f},{py - 16:.0f} {px:.0f},{py + 16:.0f}"]
    draw += ["stroke none", "fill black", "stroke-width 1"]
    step = 2.0 if full_scale > 8 else 1.0
    tick = 0.0
    while tick <= full_scale:
        ty = TOP + bar_height * (1.0 - tick / full_scale)
        draw.append(f"line {bar_x + BAR_WIDTH},{ty:.0f} {bar_x + BAR_WIDTH + 5},{ty:.0f}")
        draw.append(f"text {bar_x + BAR_WIDTH + 8},{ty + 5:.0f} '{tick:.0f}'")
        tick += step
    limit_y = TOP + bar_height * (1.0 - limit_mv / full_scale)
    draw += ["stroke black", "stroke-width 2", f"line {bar_x - 4},{limit_y:.0f} {bar_x + BAR_WIDTH + 4},{limit_y:.0f}",
             "stroke none", f"text {bar_x + BAR_WIDTH + 36},{limit_y + 5:.0f} 'limit'",
             f"text {bar_x - 4},{TOP - 8} 'drop, mV'"]
    draw.append(f"text {MARGIN},{TOP - 24} '{title.replace(chr(39), chr(92) + chr(39))}'")
    draw.append(f"text {MARGIN},{TOP - 8} 'worst {worst:.1f} mV ({worst / supply / 10:.2f}% of {supply:.2f} V) at "
                f"({xs[peak]:.1f}, {ys[peak]:.1f}) um, circled; limit {limit_mv:.1f} mV'")
    draw.append(f"text {MARGIN},{height - 14} 'squares: 16 um bump pads, black {net}, gray the other rail; "
                f"die {die_width:.1f} x {die_height:.1f} um, north up'")

    with tempfile.TemporaryDirectory() as folder:
        base = pathlib.Path(folder) / "base.png"
        write_png(base, canvas)
        subprocess.run(["convert", str(base), "-draw", "\n".join(draw), "-colors", "64", out], check=True)
    print(f"{net}: worst {worst:.1f} mV at ({xs[peak]:.1f}, {ys[peak]:.1f}) um, {names[peak]}, "
          f"limit {limit_mv:.1f} mV, {len(drops)} nodes")


if __name__ == "__main__":
    main()
