#!/usr/bin/env python3
"""Runs of the testbench with the port trace at a core_clk period of 1.0 ns, one digest line each."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

RUN_SECONDS = 600
PERIOD = "+period_ns=1.0"
TRACE = re.compile(r"^PORT TRACE digest=([0-9a-f]{16}) steps=(\d+) end_ps=(\d+)$")


def run_name(plusargs):
    """The run's name as the sign-off command gives it: the plusargs without their plus signs, joined by commas."""
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log_path, code):
    """The trace figures of a passing run, or what is wrong with the run."""
    with open(log_path, errors="replace") as log:
        lines = [line.strip() for line in log]
    bench = [line for line in lines if line.startswith("BENCH")]
    traces = [TRACE.match(line) for line in lines if line.startswith("PORT TRACE")]
    if any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines):
        return None, "the bench reports a failure"
    if not bench or bench[-1] != "BENCH PASS":
        return None, "no BENCH PASS at the end"
    if code != 0:
        return None, f"exit code {code}"
    if len(traces) != 1 or traces[0] is None:
        return None, "no single PORT TRACE line"
    return traces[0].groups(), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", nargs=3, action="append", required=True, metavar=("NAME", "BENCH", "DESIGN"),
                        help="configuration name, its bench and its design file")
    parser.add_argument("--logs", required=True, help="folder of the run logs")
    parser.add_argument("--out", required=True, help="digest file to write")
    parser.add_argument("--test", help="only the run of this test")
    parser.add_argument("--extra", default="", help="plusargs added to every run, ahead of the period")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    args = parser.parse_args()

    runs = []
    for config, bench, design_path in args.config:
        if not os.access(bench, os.X_OK):
            print(f"FAIL no bench at {bench}")
            return 1
        with open(design_path) as handle:
            plusargs_list = json.load(handle)["bench"]["plusargs"]
        for plusargs in plusargs_list:
            if args.test and f"+test={args.test}" not in plusargs.split():
                continue
            runs.append((config, bench, plusargs))
    if not runs:
        print("FAIL no runs selected")
        return 1
    os.makedirs(args.logs, exist_ok=True)

    def one(run):
        config, bench, plusargs = run
        name = run_name(plusargs)
        log_path = os.path.join(args.logs, f"{config}.{name}.log")
        command = [bench, *plusargs.split(), *args.extra.split(), PERIOD]
        start = time.monotonic()
        with open(log_path, "w") as log:
            try:
                code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
            except subprocess.TimeoutExpired:
                code = None
        seconds = time.monotonic() - start
        if code is None:
            return f"{config} {name} FAIL hangs past {RUN_SECONDS} s", seconds
        figures, problem = judge(log_path, code)
        if problem:
            return f"{config} {name} FAIL {problem}, see {log_path}", seconds
        return f"{config} {name} {' '.join(figures)}", seconds

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, runs))

    # Lines in design file order, so that the file does not depend on which run ends first. A run that fails the
    # bench is written as a FAIL line and the script still succeeds, because the comparison reports it in its place.
    with open(args.out + ".new", "w") as out:
        for line, seconds in results:
            out.write(line + "\n")
            print(f"{line}  ({seconds:.1f} s)")
    os.replace(args.out + ".new", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
