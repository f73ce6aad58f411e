"""Draws where the ECO's new cells stand: the final layout's cells in grey, the SRAMs in dark grey and every cell
that the start layout lacks in red, fillers and taps left out.
"""
import argparse
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
MACRO = re.compile(r"^\s*MACRO\s+(\S+)")


def read_components(path):
    cells = {}
    units = None
    die = None
    in_components = False
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or die is None or not cells:
        sys.exit(f"{path}: no units, die area or components read")
    return units, die, cells


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as source:
            for line in source:
                match = MACRO.match(line)
                if match:
                    macro = match.group(1)
                match = SIZE.match(line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def write_png(path, rows):
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pixel-um", type=float, default=0.375)
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the SRAMs' sizes")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("png")
    args = parser.parse_args()
    _, _, start = read_components(args.start_def)
    units, die, final = read_components(args.final_def)
    sizes = read_sizes(args.lef)
    width = int(die[0] / units / args.pixel_um) + 1
    height = int(die[1] / units / args.pixel_um) + 1
    image = [[255] * (3 * width) for _ in range(height)]

    def paint(x_um, y_um, w_um, h_um, rgb):
        x0 = int(x_um / args.pixel_um)
        y0 = int(y_um / args.pixel_um)
        x1 = max(x0 + 1, int((x_um + w_um) / args.pixel_um))
        y1 = max(y0 + 1, int((y_um + h_um) / args.pixel_um))
        for y in range(max(0, y0), min(height, y1)):
            row = image[height - 1 - y]
            for x in range(max(0, x0), min(width, x1)):
                row[3 * x:3 * x + 3] = rgb

    new = []
    for name, (master, x, y) in final.items():
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master in sizes:
            paint(x / units, y / units, *sizes[master], (90, 90, 90))
        elif name not in start:
            new.append((x, y))
        else:
            paint(x / units, y / units, 0.3, 0.27, (200, 200, 200))
    for x, y in new:
        paint(x / units - 0.4, y / units - 0.4, 1.2, 1.1, (220, 0, 0))
    write_png(args.png, image)
    print(f"ECO_MAP {len(new)} new cells drawn of {len(final)} in {args.final_def}")


if __name__ == "__main__":
    main()
