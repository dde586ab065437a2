#!/usr/bin/env python3
"""Lane paths, offsets and clocks of a layout beside those of its start, from our clock and lane reports."""

import argparse
import re
import sys

ROW = re.compile(r"^  ([cf][01]_data\[\d+\])\s+(rise|fall)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)"
                 r"\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")
SPREAD = re.compile(r"^Lane clocks: spread ([\d.]+) ps")
SKEW = re.compile(r"^  skew ([\d.]+) ps")
INSERTION = re.compile(r"^  insertion delay ([\d.]+) ps")


def lane_rows(path):
    rows = {}
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^PASS (SS|FF)$", text, re.M):
        raise ValueError(f"{path} does not end in PASS")
    for line in text.splitlines():
        match = ROW.match(line)
        if match:
            values = [float(value) for value in match.groups()[2:]]
            rows[match.group(1), match.group(2)] = {"offset": values[4], "setup": values[7], "hold": values[8]}
    if len(rows) != 176:
        raise ValueError(f"{path} holds {len(rows)} lane edges, not 176")
    return rows


def clock_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            for name, pattern in (("spread", SPREAD), ("skew", SKEW), ("insertion", INSERTION)):
                match = pattern.match(line)
                if match:
                    figures[name] = float(match.group(1))
    if len(figures) != 3:
        raise ValueError(f"{path} lacks {', '.join(sorted({'spread', 'skew', 'insertion'} - set(figures)))}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="clock report folder of the start layout")
    parser.add_argument("--layout", required=True, help="clock report folder of the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["corner  figure                          start     layout   largest change", ""]
    try:
        for corner in ("SS", "FF"):
            start = lane_rows(f"{args.start}/lane_paths_{corner}.txt")
            layout = lane_rows(f"{args.layout}/lane_paths_{corner}.txt")
            if set(start) != set(layout):
                raise ValueError(f"the lane edges at {corner} differ")
            for figure, pick in (("offset lowest", min), ("offset highest", max), ("setup margin", min),
                                 ("hold margin", min)):
                key = figure.split()[0]
                change = max(abs(layout[edge][key] - start[edge][key]) for edge in start)
                lines.append(f"{corner}      {figure:<28} {pick(row[key] for row in start.values()):8.2f} "
                             f"{pick(row[key] for row in layout.values()):10.2f} {change:10.2f} ps")
            start_clock = clock_figures(f"{args.start}/{corner}.txt")
            layout_clock = clock_figures(f"{args.layout}/{corner}.txt")
            for key, name in (("spread", "lane clock spread"), ("skew", "core_clk skew"),
                              ("insertion", "core_clk insertion delay")):
                lines.append(f"{corner}      {name:<28} {start_clock[key]:8.1f} {layout_clock[key]:10.1f} "
                             f"{abs(layout_clock[key] - start_clock[key]):10.1f} ps")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
