#!/usr/bin/env python3
"""SLVT share of the routed cells and starting utilization of the synthesized netlist."""

import argparse
import glob
import os
import re
import sys

SLVT_MAX_PCT = 35.0
START_UTILIZATION_PCT = 53.0
START_TOLERANCE_PCT = 1.0

# Fill, decap and well taps carry no logic and stay out of the Vt count
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


class Unreadable(Exception):
    pass


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    dbu = None
    rows = []
    masters = []
    section = None
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            dbu = float(words[3])
        elif words[0] == "ROW" and len(words) >= 12:
            rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
        elif section and words[:2] == ["END", "COMPONENTS"]:
            section = "done"
        elif section == "COMPONENTS" and words[0] == "-" and len(words) >= 3:
            masters.append(words[2])
    if dbu is None or not rows or section != "done" or not masters:
        raise Unreadable(f"{path}: no UNITS, ROW or complete COMPONENTS section")

    heights = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0.0) / dbu
    width = (max(row[0] + row[2] * row[3] for row in rows) - min(row[0] for row in rows)) / dbu
    height = (max(row[1] for row in rows) - min(row[1] for row in rows)) / dbu + row_height
    return masters, width * height


def read_netlist(path, sizes):
    cells = {}
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    for match in re.finditer(r"^\s*(\S+)\s+\\?\S+\s*\(", text, re.MULTILINE):
        master = match.group(1)
        if master in sizes:
            cells[master] = cells.get(master, 0) + 1
    if not cells:
        raise Unreadable(f"{path}: no instance of a known cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the Vt mix and the core")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = 0
    try:
        lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/*.lef")))
        sizes = read_sizes(lefs)
        masters, core_area = read_def(args.def_file)
        synthesized = read_netlist(args.netlist, sizes)
    except (Unreadable, OSError, ValueError) as error:
        lines.append(f"FAIL unreadable input: {error}")
        failed = 1
    else:
        # Vt mix of the routed cells
        logic = [master for master in masters if master in sizes and FLAVOUR.search(master) and not PHYSICAL.match(master)]
        slvt = sum(1 for master in logic if master.endswith("_ASAP7_75t_SL"))
        share = 100.0 * slvt / len(logic) if logic else 100.0
        ok = bool(logic) and share <= SLVT_MAX_PCT
        failed += not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} SLVT {slvt} of {len(logic)} cells, {share:.1f}% (at most {SLVT_MAX_PCT:.0f}%)")

        # Synthesized cells and macros over the routed core
        macro_area = 0.0
        cell_area = 0.0
        for master, count in synthesized.items():
            area = sizes[master][0] * sizes[master][1] * count
            if FLAVOUR.search(master):
                cell_area += area
            else:
                macro_area += area
        start = 100.0 * (cell_area + macro_area) / core_area
        ok = abs(start - START_UTILIZATION_PCT) <= START_TOLERANCE_PCT
        failed += not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} starting utilization {start:.1f}% "
                     f"({cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros over {core_area:.1f} um2 of core; "
                     f"{START_UTILIZATION_PCT:.0f}% within {START_TOLERANCE_PCT:.0f}%)")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
