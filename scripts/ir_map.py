#!/usr/bin/env python3
"""Static IR drop map of one supply net as a small PNG."""

import argparse
import csv
import glob
import os
import re
import struct
import sys
import tomllib
import zlib

# Green at no drop, yellow at half the limit, red at the limit, magenta above it
COLOURS = [(0.0, (40, 160, 70)), (0.5, (240, 220, 40)), (1.0, (220, 40, 30))]
OVER = (200, 0, 200)
EMPTY = (24, 24, 24)
SOURCE = (255, 255, 255)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(fraction, 0.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def read_voltages(path):
    with open(path, newline="") as lines:
        rows = csv.reader(lines)
        header = [name.strip().lower() for name in next(rows)]
        name_column = next((i for i, name in enumerate(header) if name.startswith("inst")), None)
        x_column = next(i for i, name in enumerate(header) if name.startswith("x"))
        y_column = next(i for i, name in enumerate(header) if name.startswith("y"))
        v_column = next(i for i, name in enumerate(header) if name.startswith("volt"))
        for row in rows:
            name = row[name_column] if name_column is not None else ""
            yield name, float(row[x_column]), float(row[y_column]), float(row[v_column])


def read_block_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
    return {name: size for name, size in sizes.items() if name in blocks}


def read_layout(path, block_sizes):
    # Die size and the outlines of the macros
    dbu = None
    size = None
    blocks = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["UNITS"]:
                dbu = float(words[3])
            elif words[:1] == ["DIEAREA"] and dbu:
                x0, y0, x1, y1 = [float(value) / dbu for value in re.findall(r"-?\d+", line)[:4]]
                size = (x1 - x0, y1 - y0)
            elif len(words) >= 3 and words[0] == "-" and words[2] in block_sizes and dbu:
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    width, height = block_sizes[words[2]]
                    if match.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(match.group(1)) / dbu, float(match.group(2)) / dbu
                    blocks[words[1]] = (x, y, x + width, y + height)
    if size is None:
        raise ValueError("no UNITS or DIEAREA")
    return size, blocks


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for rgb in pixels[row * width:(row + 1) * width] for value in rgb)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="CSV with x, y and voltage columns")
    parser.add_argument("--net", required=True)
    parser.add_argument("--ground", action="store_true", help="the net is ideally at 0 V")
    parser.add_argument("--vdd", type=float, required=True, help="supply voltage")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop shown in red, in percent of the supply")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and the macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the macros' sizes")
    parser.add_argument("--sources", help="power settings whose feed points are marked")
    parser.add_argument("--tile", type=float, default=1.0, help="microns per map cell")
    parser.add_argument("--scale", type=int, default=2, help="pixels per map cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/*.lef")))
    try:
        (width, height), blocks = read_layout(args.def_file, read_block_sizes(lefs))
    except (OSError, ValueError) as error:
        print(f"ir_map: {args.def_file}: {error}", file=sys.stderr)
        return 1
    ideal = 0.0 if args.ground else args.vdd
    limit_mv = args.limit_pct / 100.0 * args.vdd * 1e3
    columns = int(width / args.tile + 0.999)
    rows = int(height / args.tile + 0.999)
    worst = [None] * (columns * rows)
    block_drop = {}
    count = 0
    peak = 0.0
    try:
        for name, x, y, volts in read_voltages(args.voltages):
            drop = abs(ideal - volts) * 1e3
            if name in blocks:
                block_drop[name] = max(block_drop.get(name, 0.0), drop)
            column = min(max(int(x / args.tile), 0), columns - 1)
            row = min(max(rows - 1 - int(y / args.tile), 0), rows - 1)
            index = row * columns + column
            if worst[index] is None or drop > worst[index]:
                worst[index] = drop
            peak = max(peak, drop)
            count += 1
    except (OSError, StopIteration, ValueError, IndexError) as error:
        print(f"ir_map: {args.voltages}: {error}", file=sys.stderr)
        return 1
    if count == 0:
        print(f"ir_map: {args.voltages} holds no voltage", file=sys.stderr)
        return 1

    pixels = [EMPTY if drop is None else colour(drop / limit_mv) for drop in worst]

    # A macro is one load, drawn over its whole outline in its own colour
    for name, (x0, y0, x1, y1) in blocks.items():
        fill = colour(block_drop[name] / limit_mv) if name in block_drop else EMPTY
        first_column, last_column = int(x0 / args.tile), min(int(x1 / args.tile), columns - 1)
        first_row, last_row = max(rows - 1 - int(y1 / args.tile), 0), min(rows - 1 - int(y0 / args.tile), rows - 1)
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                edge = row in (first_row, last_row) or column in (first_column, last_column)
                pixels[row * columns + column] = EMPTY if edge else fill

    if args.sources:
        with open(args.sources, "rb") as settings:
            points = tomllib.load(settings)["power"]["sources"].get(args.net, [])
        for _, x, y in points:
            column = min(max(int(x / args.tile), 0), columns - 1)
            row = min(max(rows - 1 - int(y / args.tile), 0), rows - 1)
            pixels[row * columns + column] = SOURCE

    scaled = [pixels[(row // args.scale) * columns + column // args.scale]
              for row in range(rows * args.scale) for column in range(columns * args.scale)]
    write_png(args.out, scaled, columns * args.scale, rows * args.scale)
    print(f"{args.net}: worst drop {peak:.2f} mV ({100.0 * peak / 1e3 / args.vdd:.2f}%) over {count} pins, map of {columns} x {rows} cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
