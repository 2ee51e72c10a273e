#!/usr/bin/env python3
"""Draws a rail's static drop from a node voltage file as a PNG.

usage: scripts/ir_picture.py VOLTAGE_CSV NET SUPPLY_V LIMIT_MV OUT_PNG

The file is the one that sign-off's ir check writes for each net (columns Instance, Terminal,
Layer, X location, Y location, Voltage, in um and V). Each 2 um bin shows its worst drop,
from blue at none to red at the limit and white above it.
"""
import csv
import struct
import sys
import zlib

import numpy

BIN_UM = 2.0
SCALE = 4


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.5, (40, 200, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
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


def main():
    path, net, supply, limit_mv, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    xs, ys, drops = [], [], []
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(1000.0 * (supply - voltage if supply > 0 else voltage))
    if not drops:
        sys.exit(f"no nodes in {path}")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
    columns = int(xs.max() / BIN_UM) + 1
    rows = int(ys.max() / BIN_UM) + 1
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, ((ys / BIN_UM).astype(int), (xs / BIN_UM).astype(int)), drops)

    pixels = numpy.zeros((rows, columns, 3))
    for row in range(rows):
        for column in range(columns):
            if worst[row, column] >= 0:
                pixels[rows - 1 - row, column] = colour(worst[row, column] / limit_mv)
    pixels = pixels.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(out, pixels)
    peak = drops.argmax()
    print(f"{net}: worst {drops[peak]:.1f} mV at ({xs[peak]:.1f}, {ys[peak]:.1f}) um, limit {limit_mv:.1f} mV, {len(drops)} nodes")


if __name__ == "__main__":
    main()
