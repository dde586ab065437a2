#!/usr/bin/env python3
"""Prove a mutant of one RTL unit equal to the unit at its ports, or show where they differ."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--unit", required=True, help="the unit's RTL file, one module")
    parser.add_argument("--mutant", required=True, help="patch that makes the mutant, against rtl/")
    parser.add_argument("--seconds", type=int, default=120, help="time given to PDR")
    parser.add_argument("--expect", choices=["proved", "different"], default="proved")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    unit = os.path.basename(args.unit)
    module = os.path.splitext(unit)[0]

    # Copies
    for side in ("gold", "gate"):
        os.makedirs(os.path.join(work, side, "rtl"))
        shutil.copy(args.unit, os.path.join(work, side, "rtl", unit))
    with open(args.mutant) as handle:
        result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", os.path.join(work, "gate")],
                                stdin=handle, capture_output=True, text=True)
    if result.returncode:
        print(f"FAIL {args.name}: {args.mutant} does not apply: {result.stdout}{result.stderr}")
        return 1

    # Miter
    # Both copies start with every register at 0 and see the same free clock and reset, so the proof holds from
    # the first reset on, whatever the registers held before it.
    script = []
    for side in ("gold", "gate"):
        script += [f"read_verilog -sv {work}/{side}/rtl/{unit}", f"hierarchy -top {module}", "proc",
                   f"rename {module} {side}", f"design -stash {side}"]
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
               "miter -equiv -flatten -make_assert gold gate miter", "hierarchy -top miter", "flatten", "opt -fast",
               "setundef -undriven -init -zero", "techmap", "dffunmap", "aigmap", "opt_clean",
               "write_aiger -zinit -map miter.map miter.aig"]
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(work, "model.log"), "w") as handle:
        built = subprocess.run(["yosys", "-s", "miter.ys"], cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    if built.returncode or not os.path.exists(os.path.join(work, "miter.aig")):
        print(f"FAIL {args.name}: the miter was not built, see {work}/model.log")
        return 1

    # Proof
    commands = f"read_aiger miter.aig; fold; strash; print_stats; pdr -T {args.seconds}"
    try:
        proof = subprocess.run(["yosys-abc", "-c", commands], cwd=work, capture_output=True, text=True,
                               timeout=args.seconds + 60)
        log = proof.stdout + proof.stderr
    except subprocess.TimeoutExpired:
        log = "stopped by the time limit\n"
    with open(os.path.join(work, "prover.log"), "w") as handle:
        handle.write(log)
    if re.search(r"Property proved", log):
        result = "proved"
        line = f"PROVED {args.name}: the mutant of {module} equals the RTL at its ports"
    elif re.search(r"was asserted in frame (\d+)", log):
        result = "different"
        frame = re.search(r"was asserted in frame (\d+)", log).group(1)
        line = f"DIFFERENT {args.name}: an output of {module} differs in frame {frame}"
    else:
        result = "undecided"
        line = f"UNDECIDED {args.name}: no answer from the prover, which is no pass (see {work}/prover.log)"
    print(line)
    with open(os.path.join(work, "result.txt"), "w") as handle:
        handle.write(line + "\n")
    if result != args.expect:
        print(f"FAIL {args.name}: expected {args.expect}, got {result}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
