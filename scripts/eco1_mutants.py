#!/usr/bin/env python3
"""Each mutant of ECO 1's new logic must make some run of the ECO's testbench fail or hang."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

# Summary lines of the watches that a bench build may bind into the design
WATCH_LINES = ("gate watch ", "hold watch: ")

RUN_SECONDS = 120


def build(name, patch, args, design):
    """A copy of the patched sources with the mutant applied, and the bench built on it."""
    folder = os.path.join(args.work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(os.path.join(args.source, "rtl"), os.path.join(folder, "rtl"))
    with open(patch) as handle:
        applied = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch"], stdin=handle, cwd=folder,
                                 capture_output=True, text=True)
    if applied.returncode != 0:
        return f"patch does not apply: {applied.stdout.strip()} {applied.stderr.strip()}"
    prefix = args.source.rstrip("/") + "/"
    rtl = [os.path.join(folder, path[len(prefix):]) if path.startswith(prefix) else path for path in design["files"]]
    command = args.verilator.split() + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "-j", str(args.threads), "--build-jobs", str(args.threads), "--top-module", design["bench"]["top"],
        "-Mdir", os.path.join(folder, "obj"), "-o", "bench",
        *args.models, *rtl, *design["bench"]["files"]]
    with open(os.path.join(folder, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return f"bench does not build, see {folder}/build.log"
    return None


def run_list(args, design):
    """The design's runs, then the extra runs of a sign-off configuration, or only those of one test."""
    runs = list(design["bench"]["plusargs"])
    if args.extra_from:
        with open(args.extra_from, "rb") as handle:
            configuration = tomllib.load(handle)
        for bench in configuration.get("extra_bench", []):
            runs += bench["plusargs"]
    if args.only:
        runs = [plusargs for plusargs in runs if f"+test={args.only}" in plusargs.split()]
    return runs


def judge(name, args, design):
    """The first run that fails or hangs, or None if every run passes."""
    folder = os.path.join(args.work, name)
    binary = os.path.join(folder, "obj", "bench")
    for index, plusargs in enumerate(run_list(args, design)):
        log_path = os.path.join(folder, f"run{index}.log")
        with open(log_path, "w") as log:
            try:
                result = subprocess.run([binary, *plusargs.split(), "+period_ns=1.0"], stdout=log,
                                        stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
                code = result.returncode
            except subprocess.TimeoutExpired:
                return f"{plusargs} hangs"
        # The simulator's own report lines, which start with "- ", and the summaries of watches bound into the
        # design, which their final blocks print, follow the bench's last line. A watch that failed says so in its
        # summary.
        with open(log_path) as log:
            lines = [line.strip() for line in log if line.strip() and not line.startswith("- ")]
        watches = [line for line in lines if line.startswith(WATCH_LINES)]
        lines = [line for line in lines if not line.startswith(WATCH_LINES)]
        if code != 0 or not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines) \
                or any("FAIL" in line for line in watches):
            return f"{plusargs} fails"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design JSON of the patched sources")
    parser.add_argument("--source", required=True, help="folder of the patched sources")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3, help="mutants built side by side")
    parser.add_argument("--report", required=True)
    parser.add_argument("--extra-from", help="sign-off configuration whose extra bench runs are added")
    parser.add_argument("--only", help="run only the runs of this test")
    parser.add_argument("--equivalent", help="file of mutants that no port can show, a line 'NAME: reason' each")
    parser.add_argument("mutants", nargs="+", help="patches against the patched sources")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    if not run_list(args, design):
        print("no run to judge the mutants with")
        return 1
    equivalent = {}
    if args.equivalent:
        with open(args.equivalent) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    name, _, reason = line.partition(":")
                    equivalent[name.strip()] = reason.strip()
    os.makedirs(args.work, exist_ok=True)
    names = [os.path.splitext(os.path.basename(patch))[0] for patch in args.mutants]

    def one(entry):
        name, patch = entry
        problem = build(name, patch, args, design)
        if problem:
            return name, None, problem
        return name, judge(name, args, design), None

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, zip(names, args.mutants)))

    failures = 0
    with open(args.report, "w") as report:
        for name, caught, problem in results:
            if problem:
                line = f"FAIL {name}: {problem}"
                failures += 1
            elif caught and name in equivalent:
                line = f"FAIL {name} is listed as equivalent but {caught}"
                failures += 1
            elif caught:
                line = f"caught {name}: {caught}"
            elif name in equivalent:
                line = f"survives {name}, listed as equivalent: {equivalent[name]}"
            else:
                line = f"FAIL {name} survives every run"
                failures += 1
            report.write(line + "\n")
            print(line)
        listed = sum(1 for name, caught, problem in results if name in equivalent and not caught and not problem)
        summary = f"{len(results) - failures - listed} of {len(results)} mutants caught, {listed} listed as equivalent"
        report.write(("PASS " if failures == 0 else "FAIL ") + summary + "\n")
        print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
