#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two chain elements exchanged, as a bad input for the shift test."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("order", help="order file written by scan_chains.py for this netlist")
    parser.add_argument("case", help="lines of CHAIN POSITION CHAIN POSITION; the first such line is used")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.case) as handle:
        fields = next(line.split() for line in handle if re.match(r"\s*\d", line))
    first, second = (int(fields[0]), int(fields[1])), (int(fields[2]), int(fields[3]))

    names = {}
    with open(args.order) as handle:
        for line in handle:
            chain, position, kind, name = line.split()
            if (int(chain), int(position)) in (first, second):
                if kind != "flop":
                    sys.exit(f"chain {chain} position {position} is a {kind}, not a flop")
                names[(int(chain), int(position))] = name
    if len(names) != 2:
        sys.exit(f"{args.order} has no flop at {first} or {second}")

    with open(args.netlist) as handle:
        text = handle.read()

    spans = []
    for key in (first, second):
        start = text.find(f" {names[key]} ")
        end = text.find(");", start)
        match = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[start:end])
        if start < 0 or match is None:
            sys.exit(f"no scan input found for {names[key]}")
        spans.append((start + match.start(1), start + match.end(1), match.group(1)))

    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan inputs of {names[first]} and {names[second]} exchanged")


if __name__ == "__main__":
    main()
