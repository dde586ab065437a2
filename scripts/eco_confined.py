#!/usr/bin/env python3
"""Shows that a functional ECO's repair changed only the ECO's own cells and nets.

Reads the repair stage's log (flow/eco.tcl) and the list of the start
database's instances and nets (flow/eco_keep.tcl). Fails if the log lacks the
stage's summary or its keep line, or if a cell the repair resized or removed,
or a net it routed again, is one of the start's.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--keep", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    insts, nets = set(), set()
    with open(args.keep) as keep:
        for line in keep:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            kind, _, name = line.partition(" ")
            if kind == "inst":
                insts.add(name)
            elif kind == "net":
                nets.add(name)
            else:
                sys.exit(f"unreadable line in {args.keep}: {line!r}")
    if not insts or not nets:
        sys.exit(f"{args.keep} lists no instances or no nets")

    faults, changes = [], []
    summary = keep_line = kept_unchanged = None
    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("ECO keep: "):
                keep_line = line
            elif line.startswith("ECO: every scene meets"):
                kept_unchanged = line
            elif line.startswith("ECO: "):
                summary = line
            elif m := re.match(r"ECO (resized|removed) (\S+)", line):
                changes.append(line)
                if m.group(2) in insts:
                    faults.append(f"cell {m.group(2)} of the start {m.group(1)}")
            elif m := re.match(r"ECO routed again (\S+)", line):
                changes.append(line)
                if m.group(1) in nets:
                    faults.append(f"net {m.group(1)} of the start routed again")
            elif line.startswith("ECO added "):
                changes.append(line)

    lines = [f"# {args.log} against {args.keep} ({len(insts)} instances, {len(nets)} nets)"]
    if keep_line is None:
        faults.append("the log has no 'ECO keep:' line, so the start was not marked")
    else:
        lines.append(keep_line)
    if summary is None and kept_unchanged is None:
        faults.append("the log has no summary line of the repair")
    lines.append(kept_unchanged or summary or "")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(("FAIL" if faults else "PASS") +
                 f": {len(changes)} changes, {len(faults)} of them to the start's cells or nets")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-min(len(lines), 6):]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
