#!/usr/bin/env python3
"""Port trace digests of the current testbench against the released ones, run by run."""

import argparse
import re
import sys

DIGEST = re.compile(r"^(\S+) (\S+) ([0-9a-f]{16}) (\d+) (\d+)$")
FAILED = re.compile(r"^(\S+) (\S+) FAIL (.+)$")


def read(path, problems):
    """Runs of a digest file by configuration and name: figures, or None for a run that failed the bench."""
    runs = {}
    failures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            digest = DIGEST.match(line)
            failed = FAILED.match(line)
            key = (digest or failed).group(1, 2) if digest or failed else None
            if key is None or key in runs:
                problems.append(f"FAIL {path} line {number} unparsed or repeated: {line}")
                continue
            runs[key] = digest.group(3, 4, 5) if digest else None
            if failed:
                failures[key] = failed.group(3)
    return runs, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="digest file of the released testbench")
    parser.add_argument("current", help="digest file of the current testbench")
    args = parser.parse_args()

    problems = []
    try:
        released, released_failures = read(args.released, problems)
        current, current_failures = read(args.current, problems)
    except OSError as error:
        print(f"FAIL cannot read {error.filename}")
        return 1
    for line in problems:
        print(line)

    same = differs = missing = failing = 0
    for key in list(released) + [key for key in current if key not in released]:
        name = " ".join(key)
        if key in released_failures or key in current_failures:
            print(f"FAIL {name}: {released_failures.get(key) or current_failures.get(key)}")
            failing += 1
        elif key not in current:
            print(f"FAIL {name}: not run by the current testbench")
            missing += 1
        elif key not in released:
            print(f"FAIL {name}: no released digest")
            missing += 1
        elif released[key] == current[key]:
            print(f"same {name}")
            same += 1
        else:
            print(f"DIFFERS {name}: released {' '.join(released[key])}, current {' '.join(current[key])}")
            differs += 1

    total = len(set(released) | set(current))
    summary = (f"{total} runs: {same} same, {differs} differ, {missing} missing, {failing} fail the bench, "
               f"{len(problems)} unparsed lines")
    if total == 0 or same != total or problems:
        print(f"FAIL {summary}")
        return 1
    print(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
