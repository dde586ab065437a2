#!/usr/bin/env python3
"""Every testbench run of one or more configurations at every core_clk period of a range, one line per period."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

RUN_SECONDS = 600
REQUEST = re.compile(r"LMS commit request: CMD [0-9a-f]{8} (before|in|after) the span\b.*, (OKAY|ERROR)$")


def plusargs_of(design_path, toml_path):
    """The runs of a configuration: its design file's bench runs, then the extra bench of its sign-off file."""
    with open(design_path) as handle:
        runs = list(json.load(handle)["bench"]["plusargs"])
    if toml_path:
        with open(toml_path, "rb") as handle:
            for bench in tomllib.load(handle).get("extra_bench", []):
                runs += bench["plusargs"]
    return runs


def verdict(log_path, code):
    """None for a passing run, else the reason."""
    with open(log_path, errors="replace") as log:
        lines = [line.strip() for line in log]
    bench = [line for line in lines if line.startswith("BENCH")]
    if not bench:
        return "no BENCH line"
    if bench[-1] != "BENCH PASS":
        return bench[-1]
    if any("%Error" in line or "Assertion failed" in line for line in lines):
        return "simulator error"
    if code != 0:
        return f"exit code {code}"
    return None


def requests(log_path):
    """Where each request of the run fell against the LMS commit's span, with its answer, or None for a line that
    does not parse."""
    found = []
    with open(log_path, errors="replace") as log:
        for line in log:
            if "LMS commit request:" not in line:
                continue
            match = REQUEST.search(line.strip())
            if not match:
                return None
            found.append(match.groups())
    return found


def run_one(job):
    config, bench, plusargs, period, log_path = job
    command = [bench] + plusargs.split() + [f"+period_ns={period}"]
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return config, plusargs, period, f"no end after {RUN_SECONDS} s", []
    reason = verdict(log_path, code)
    placed = requests(log_path)
    if placed is None:
        return config, plusargs, period, reason or "unparsed LMS commit request line", []
    return config, plusargs, period, reason, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", nargs=4, action="append", required=True,
                        metavar=("NAME", "BENCH", "DESIGN", "SIGNOFF"),
                        help="configuration name, its bench, its design file and its sign-off file (or -)")
    parser.add_argument("--first", type=int, required=True, help="first period in ps")
    parser.add_argument("--last", type=int, required=True, help="last period in ps")
    parser.add_argument("--step", type=int, required=True, help="step in ps")
    parser.add_argument("--logs", required=True, help="folder of the run logs")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    args = parser.parse_args()

    jobs = []
    periods = [f"{ps / 1000:.3f}" for ps in range(args.first, args.last + 1, args.step)]
    for config, bench, design_path, toml_path in args.config:
        if not os.access(bench, os.X_OK):
            print(f"FAIL no bench at {bench}")
            return 1
        folder = os.path.join(args.logs, config)
        os.makedirs(folder, exist_ok=True)
        for plusargs in plusargs_of(design_path, None if toml_path == "-" else toml_path):
            name = ",".join(word.lstrip("+") for word in plusargs.split())
            for period in periods:
                jobs.append((config, bench, plusargs, period, os.path.join(folder, f"{name}@{period}.log")))
    if not jobs:
        print("FAIL no runs")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_one, jobs))

    failed = [result for result in results if result[3] is not None]
    for period in periods:
        at_period = [result for result in results if result[2] == period]
        bad = [result for result in at_period if result[3] is not None]
        print(f"{period} ns: {len(at_period) - len(bad)} of {len(at_period)} runs pass")
        for config, plusargs, _, reason, _ in bad:
            print(f"  {config} {plusargs}: {reason}")

    # Periods at which a request of a configuration fell before, in or after the span of the LMS commit
    for config, _, _, _ in args.config:
        counts = {}
        for place in ("before", "in", "after"):
            for answer in ("OKAY", "ERROR"):
                counts[place, answer] = len({result[2] for result in results
                                             if result[0] == config and (place, answer) in result[4]})
            counts[place] = len({result[2] for result in results
                                 if result[0] == config and any(seen == place for seen, _ in result[4])})
        print(f"{config}: LMS commit requests in the span at {counts['in']} periods "
              f"({counts['in', 'OKAY']} with OKAY, {counts['in', 'ERROR']} with ERROR), "
              f"before it at {counts['before']} and after it at {counts['after']}")
    word = "PASS" if not failed else "FAIL"
    print(f"{word} {len(results)} runs at {len(periods)} periods from {periods[0]} to {periods[-1]} ns: "
          f"{len(results) - len(failed)} pass, {len(failed)} fail")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
