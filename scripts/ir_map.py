#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py : picture of the static IR drop of both rails
# ---------------------------------------------------------------------------
"""Draws the worst drop of each rail in square bins over the die, from the
instance voltages that ir_report.py writes. VDD is on the left and VSS on
the right, white where no cell pin lies (macros and empty rows), and the
colour runs from blue at no drop to red at the worst drop of the two rails.
"""
import argparse
import csv
import re
import struct
import sys
import zlib

SUPPLY_V = 1.08


def read_drops(path, rail):
    """Drop in volts of each pin, as (x, y, drop)."""
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = SUPPLY_V - voltage if rail == "VDD" else voltage
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        sys.exit(f"ir_map: no pins in {path}")
    return drops


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (230, 210, 40)), (1.0, (210, 40, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def die_size(path):
    """Die width and height in um from a DEF's UNITS and DIEAREA lines."""
    units = area = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                area = [int(value) for value in re.findall(r"-?\d+", line)]
            if units and area:
                break
    if not units or not area or len(area) != 4:
        sys.exit(f"ir_map: no UNITS or rectangular DIEAREA in {path}")
    return (area[2] - area[0]) / units, (area[3] - area[1]) / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose DIEAREA gives the die")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    rails = {"VDD": read_drops(args.vdd, "VDD"), "VSS": read_drops(args.vss, "VSS")}
    columns = int(width // args.bin) + 1
    lines = int(height // args.bin) + 1
    grids = {}
    for rail, drops in rails.items():
        grid = [[None] * columns for _ in range(lines)]
        for x, y, drop in drops:
            column, line = int(x // args.bin), int(y // args.bin)
            if 0 <= column < columns and 0 <= line < lines:
                grid[line][column] = drop if grid[line][column] is None else max(grid[line][column], drop)
        grids[rail] = grid
    worst = max(drop for drops in rails.values() for _, _, drop in drops)
    if worst <= 0.0:
        sys.exit("ir_map: no drop on either rail")

    gap = 8
    width = 2 * columns + gap
    pixels = []
    for line in reversed(range(lines)):
        row = []
        for rail in ("VDD", "VSS"):
            for column in range(columns):
                drop = grids[rail][line][column]
                row.append((255, 255, 255) if drop is None else colour(max(drop, 0.0) / worst))
            if rail == "VDD":
                row.extend([(255, 255, 255)] * gap)
        pixels.append(row)
    write_png(args.out, width, lines, pixels)
    for rail, drops in rails.items():
        x, y, drop = max(drops, key=lambda item: item[2])
        print(f"ir_map: {rail} worst {drop * 1000:.1f} mV at ({x:.1f}, {y:.1f})")
    print(f"ir_map: {args.out}, {args.bin:.0f} um bins, full scale {worst * 1000:.1f} mV")


if __name__ == "__main__":
    main()
