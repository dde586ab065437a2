#!/usr/bin/env python3
"""Compare the routed wiring of the lane nets in a DEF with the start database's DEF."""

import argparse
import re
import sys


def read_nets(path, names):
    """The connections and the routing of each named net, as written in the NETS section"""
    nets = {}
    inside = False
    entry = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if entry is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                entry = [name, []]
            entry[1].append(line.strip())
            if line.rstrip().endswith(";"):
                if entry[0] in names:
                    nets[entry[0]] = " ".join(" ".join(entry[1]).split())
                entry = None
    if not inside:
        raise ValueError(f"{path} has no NETS section")
    return nets


def routing(text):
    position = text.find("+ ROUTED")
    if position < 0:
        return None
    return text[position:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF to compare")
    parser.add_argument("--nets", required=True, help="file with one lane net a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    lines = []
    failures = 0
    try:
        if not names:
            raise ValueError(f"{args.nets} lists no net")
        start = read_nets(args.start, set(names))
        final = read_nets(args.def_file, set(names))
        for name in names:
            if name not in start:
                lines.append(f"FAIL {name} is not in {args.start}")
                failures += 1
            elif name not in final:
                lines.append(f"FAIL {name} is not in {args.def_file}")
                failures += 1
            elif routing(start[name]) is None:
                lines.append(f"FAIL {name} has no routing in {args.start}")
                failures += 1
            elif start[name] != final[name]:
                what = "wiring" if routing(start[name]) != routing(final[name]) else "connections"
                lines.append(f"FAIL {name}: its {what} differ from the start")
                failures += 1
    except (OSError, ValueError) as error:
        lines.append(f"FAIL {error}")
        failures += 1
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} {len(names) - failures} of {len(names)} lane nets "
                 f"have the start's connections and wiring")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-6:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
