#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

SUPPLY_VOLTS = 0.7
BIN_UM = 2.0
SCALE = 2                      # pixels per bin


def read_drops(path, ground):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY_VOLTS - volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        sys.exit(f"IR_MAP no pins in {path}")
    return drops


def colour(fraction):
    # Blue through green and yellow to red.
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 40, 160)), (0.35, (40, 170, 90)), (0.7, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def panel(drops, width_um, height_um, full_scale):
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = min(int(x / BIN_UM), columns - 1)
        row = rows - 1 - min(int(y / BIN_UM), rows - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    pixels = []
    for row in worst:
        line = []
        for value in row:
            rgb = (235, 235, 235) if value is None else colour(value / full_scale)
            line.extend(rgb * SCALE)
        pixels.extend([line] * SCALE)
    return pixels


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vdd_csv")
    parser.add_argument("vss_csv")
    parser.add_argument("png")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    vdd = read_drops(args.vdd_csv, ground=False)
    vss = read_drops(args.vss_csv, ground=True)
    width_um = max(x for x, _, _ in vdd + vss)
    height_um = max(y for _, y, _ in vdd + vss)

    # Both panels share one scale: red is the limit.
    full_scale = args.limit_pct / 100.0 * SUPPLY_VOLTS
    left = panel(vdd, width_um, height_um, full_scale)
    right = panel(vss, width_um, height_um, full_scale)
    gap = [235, 235, 235] * 8
    rows = [a + gap + b for a, b in zip(left, right)]
    write_png(args.png, rows)

    for name, drops in (("VDD", vdd), ("VSS", vss)):
        worst = max(drop for _, _, drop in drops)
        print(f"IR_MAP {name}: {len(drops)} pins, worst drop {1000 * worst:.2f} mV ({100 * worst / SUPPLY_VOLTS:.2f}%)")
    print(f"IR_MAP wrote {args.png}: VDD left, VSS right, {BIN_UM:g} um bins, red at {args.limit_pct:g}%")


if __name__ == "__main__":
    main()
