#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off runs' samples took in.

Each window clip keeps the die's outline, and layers that run across the
whole die keep their full length in one direction, so a clip is placed by
the median centre of the layers that it cut short in each direction. That
centre falls in one cell of the window grid.
"""

import argparse
import glob
import os
import re
import statistics
import sys

import klayout.db as db


def fail(text):
    print(f"FAIL {text}", file=sys.stderr)
    sys.exit(1)


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty():
            continue
        if box.width() < die.width() / 2:
            xs.append(box.center().x)
        if box.height() < die.height() / 2:
            ys.append(box.center().y)
    if not xs or not ys:
        fail(f"{path} has no layer cut short to its window")
    column = int((statistics.median(xs) - die.left) / (die.width() / columns))
    row = int((statistics.median(ys) - die.bottom) / (die.height() / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path} lies outside the window grid")
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--columns", type=int, default=18)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--report", required=True)
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    seen = {}
    lines = []
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "window*.gds")), key=lambda name: int(re.sub(r"\D", "", os.path.basename(name))))
        if not clips:
            fail(f"{run} holds no window clips")
        windows = {window_of(clip, args.columns, args.rows) for clip in clips}
        new = windows - set(seen)
        for window in windows:
            seen.setdefault(window, run)
        lines.append(f"{run}: {len(clips)} clips, {len(windows)} windows, {len(new)} new, {len(seen)} so far")

    total = args.columns * args.rows
    missing = sorted(set((c, r) for c in range(args.columns) for r in range(args.rows)) - set(seen))
    lines.append(f"{len(seen)} of {total} windows checked in {len(args.runs)} samples")
    if missing:
        lines.append("not checked (column, row from the lower left): " + " ".join(f"{c},{r}" for c, r in missing))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
