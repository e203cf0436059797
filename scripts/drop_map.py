#!/usr/bin/env python3
# ==============================================================================
# drop_map.py  picture of a rail's static drop from the solver's voltages
# ==============================================================================

import argparse
import csv
import struct
import sys
import zlib


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the drop analysis")
    parser.add_argument("--supply", type=float, required=True, help="nominal rail voltage, V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, whose drop is its rise")
    parser.add_argument("--limit", type=float, default=1.5, help="drop at full colour, percent")
    parser.add_argument("--bin", type=float, default=1.0, help="pixel size, um")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# Blue through green and yellow to red, over 0 to 1
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 30, 120)), (0.33, (30, 160, 80)), (0.66, (230, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    args = parse_arguments()
    points = []
    with open(args.voltages) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = voltage if args.ground else args.supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / args.supply))
    if not points:
        sys.exit(f"drop_map: no voltages in {args.voltages}")

    width = int(max(x for x, _, _ in points) / args.bin) + 1
    height = int(max(y for _, y, _ in points) / args.bin) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column, row = int(x / args.bin), int(y / args.bin)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    # A hardened block reports one point, so each pixel shows the worst of its
    # neighbours too.
    spread = [[None] * width for _ in range(height)]
    for row in range(height):
        for column in range(width):
            near = [worst[r][c] for r in range(max(row - 1, 0), min(row + 2, height))
                    for c in range(max(column - 1, 0), min(column + 2, width)) if worst[r][c] is not None]
            spread[row][column] = max(near) if near else None
    rows = []
    for row in reversed(spread):
        rows.append([(0, 0, 0) if drop is None else colour(drop / args.limit) for drop in row])
    write_png(args.out, width, height, rows)
    peak = max(drop for _, _, drop in points)
    print(f"drop_map: {len(points)} points, worst {peak:.2f}% of {args.supply} V, {width} x {height} pixels of {args.bin} um")


if __name__ == "__main__":
    main()
