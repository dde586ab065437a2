#!/usr/bin/env python3
"""Worst setup and hold slack by class of endpoint, from a sign-off run's timing tables at SS and FF."""

import argparse
import os
import re
import sys

CORNERS = ("SS", "FF")


def endpoint_class(endpoint, startpoint):
    if re.match(r"(c0|c1|f0|f1)_data\[|dac_ck\[", endpoint):
        return "lane ports"
    if "u_macro/" in endpoint:
        return "macro pins"
    if re.search(r"u_icg/|u_gate\.|_gate\.", endpoint):
        return "clock-gate enables"
    if "/" not in startpoint:
        return "input ports"
    return "registers"


def read_slacks(path):
    worst = {}
    lines = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}: unreadable slack line: {line.strip()}")
            check = "setup" if fields[1] == "max" else "hold"
            kind = endpoint_class(fields[5], fields[6])
            slack = float(fields[4]) * 1000.0
            key = (kind, check)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, fields[5])
            lines += 1
    if not lines:
        raise ValueError(f"{path}: no slack lines")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="folder of one sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"Worst slack by class in ps, mode {args.mode}, from {args.signoff_dir}", ""]
    status = 0
    tables = {}
    for corner in CORNERS:
        path = os.path.join(args.signoff_dir, "timing", args.mode, corner, "sta.tsv")
        try:
            tables[corner] = read_slacks(path)
        except (OSError, ValueError) as error:
            lines.append(f"FAIL {error}")
            status = 1
    if not status:
        kinds = sorted({kind for table in tables.values() for kind, _ in table})
        lines.append(f"{'class':22s} {'setup SS':>10s} {'hold SS':>10s} {'setup FF':>10s} {'hold FF':>10s}  worst hold FF at")
        for kind in kinds:
            values = []
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    entry = tables[corner].get((kind, check))
                    values.append(f"{entry[0]:+10.1f}" if entry else f"{'-':>10s}")
            hold_ff = tables["FF"].get((kind, "hold"))
            lines.append(f"{kind:22s} {' '.join(values)}  {hold_ff[1] if hold_ff else ''}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
