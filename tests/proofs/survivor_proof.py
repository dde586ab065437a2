#!/usr/bin/env python3
"""Prove a mutant of the RTL equal to the RTL at the ports of a part of the block, or show where they differ."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Formal model: every register samples on the steps where its clock rises, the assumptions become constraints and
# the miter's assertion the one property. The full optimization before mapping keeps the prover's problem small.
MODEL_STEPS = """
prep -top miter
rename -witness
write_rtlil model.il
scc -select
simplemap
select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
rename -witness
flatten
setundef -undriven -anyseq
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset -map miter.aim -ywmap miter.ywa miter.aig
"""


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def make_copy(work, side, patches):
    target = os.path.join(work, side)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(target, "rtl"))
    for patch in patches:
        with open(os.path.join(ROOT, patch)) as handle:
            result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", target], stdin=handle,
                                    capture_output=True, text=True)
        if result.returncode:
            sys.exit(f"FAIL {patch} does not apply to the {side} copy: {result.stdout}{result.stderr}")
    return target


def copy_script(side, source, files, cut, scan, ratio, ahb_reset):
    lines = [
        f"read_verilog -formal {HERE}/survivor_env.v",
        f"chparam -set SCAN {int(scan)} -set RATIO {ratio} -set AHB_RESET {int(ahb_reset)} survivor_env",
        "read_slang --ignore-assertions --top survivor_top "
        + " ".join(f"--blackboxed-module {module}" for module in cut)
        + f" -F {source}/files.f",
        "hierarchy -top survivor_top",
        "proc",
        "flatten",
    ]

    # Every unit left out becomes inputs and outputs of the part, so its inputs are compared and its outputs free
    if cut:
        lines += ["select -set cut " + " ".join(f"t:{module}" for module in cut), "expose -evert @cut",
                  "select -clear"]

    # Registers without reset start at 0 in both copies, the same state for both
    lines += ["hierarchy -top survivor_top", "memory", "techmap", "opt -fast", "setundef -zero -init", "opt_clean",
              f"rename survivor_top {side}", f"design -stash {side}"]

    with open(os.path.join(source, "files.f"), "w") as handle:
        for name in files:
            handle.write(os.path.join(source, "rtl", name) + "\n")
        for name in sorted(os.listdir(os.path.join(ROOT, "model", "sram"))):
            handle.write(os.path.join(ROOT, "model", "sram", name) + "\n")
        handle.write(os.path.join(HERE, "survivor_cells.sv") + "\n")
        handle.write(os.path.join(HERE, "survivor_top.sv") + "\n")
    return lines


def number(bits):
    return f"{int(bits, 2):#x}" if re.fullmatch(r"[01]+", bits) else bits


def differences(work):
    """Outputs of the two copies that differ in the last step of the counterexample."""
    subprocess.run(["yosys-witness", "aiw2yw", "cex.aiw", "miter.ywa", "cex.yw"], cwd=work, capture_output=True)
    script = "read_rtlil model.il; delete t:$check t:$assert t:$assume t:$cover; " \
             "sim -r cex.yw -vcd cex.vcd -hdlname miter"
    if run(["yosys", "-q", "-p", script], os.path.join(work, "cex.log"), work) or \
            not os.path.exists(os.path.join(work, "cex.vcd")):
        return ["the counterexample could not be replayed, see cex.log"]
    names = {}
    values = {}
    scope = []
    with open(os.path.join(work, "cex.vcd")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif words[0][0] in "bB":
                for name in names.get(words[1], []):
                    values[name] = words[0][1:]
            elif words[0][0] in "01xz":
                for name in names.get(words[0][1:], []):
                    values[name] = words[0][0]
    found = []
    for name, value in sorted(values.items()):
        match = re.fullmatch(r"miter\.gold_(.*)", name)
        if match and values.get(f"miter.gate_{match.group(1)}", value) != value:
            gate = values[f"miter.gate_{match.group(1)}"]
            found.append(f"{match.group(1)}: RTL {number(value)}, mutant {number(gate)}")
    return found or ["no differing output found in the replay"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", required=True, help="configuration file whose files list gives the order")
    parser.add_argument("--source-patch", action="append", default=[], help="patch that makes the configuration")
    parser.add_argument("--mutant", action="append", required=True, help="patch that makes the mutant")
    parser.add_argument("--cut-out", action="append", default=[], help="unit left out of the part, by module")
    parser.add_argument("--scan", action="store_true", help="scan_mode 1 instead of functional use")
    parser.add_argument("--ratio", type=int, default=3, help="fewest core_clk edges in an hclk period")
    parser.add_argument("--ahb-reset", action="store_true", help="keep the AHB reset rules of a real master")
    parser.add_argument("--seconds", type=int, default=300, help="time given to the final PDR")
    parser.add_argument("--expect", choices=["proved", "different"], default="proved")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(os.path.join(ROOT, args.design)) as handle:
        files = [os.path.basename(name) for name in json.load(handle)["files"]]

    # Copies and miter
    script = []
    for side, patches in (("gold", args.source_patch), ("gate", args.source_patch + args.mutant)):
        source = make_copy(work, side, patches)
        script += copy_script(side, source, files, args.cut_out, args.scan, args.ratio, args.ahb_reset)
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
               "miter -equiv -flatten -make_assert gold gate miter", "hierarchy -top miter"]
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n" + MODEL_STEPS)

    start = time.time()
    if run(["yosys", "-s", "miter.ys"], os.path.join(work, "model.log"), work) or \
            not os.path.exists(os.path.join(work, "miter.aig")):
        print(f"FAIL {args.name}: the model was not built, see {work}/model.log")
        return 1

    # Proof
    # The sequential equivalence command merges the registers that both copies share, retimes, tries induction and
    # ends with PDR, whose run time varies with the structure of the problem. Two runs on differently rewritten copies
    # of the miter go side by side, and the first answer counts. A counterexample is written for the whole miter, so
    # it replays on the model.
    prepare = ["", "dc2; "]
    runs = []
    for index, rewrite in enumerate(prepare):
        commands = f"read_aiger miter.aig; fold; strash; print_stats; {rewrite}dprove -T {args.seconds}; " \
                   f"write_cex -a cex_{index}.aiw"
        handle = open(os.path.join(work, f"prover_{index}.log"), "w")
        runs.append((subprocess.Popen(["yosys-abc", "-c", commands], cwd=work, stdout=handle,
                                      stderr=subprocess.STDOUT), handle, index))
    limit = start + 2 * args.seconds + 300
    log = ""
    winner = None
    while runs and winner is None and time.time() < limit:
        time.sleep(2)
        for process, handle, index in list(runs):
            if process.poll() is None:
                continue
            handle.close()
            runs.remove((process, handle, index))
            with open(os.path.join(work, f"prover_{index}.log")) as result:
                text = result.read()
            log += text
            if re.search(r"Networks are (not )?equivalent", text, re.IGNORECASE):
                winner = index
                log = text
                break
    for process, handle, index in runs:
        process.kill()
        process.wait()
        handle.close()
    if winner is not None and os.path.exists(os.path.join(work, f"cex_{winner}.aiw")):
        shutil.copy(os.path.join(work, f"cex_{winner}.aiw"), os.path.join(work, "cex.aiw"))
    seconds = time.time() - start
    size = re.search(r"lat =\s*(\d+)", log)
    size = f"{size.group(1)} registers" if size else "size unknown"
    mode = "scan_mode 1" if args.scan else f"functional use, {args.ratio} or more core_clk edges per hclk period"
    if args.ahb_reset:
        mode += ", AHB reset rules"
    if "Networks are equivalent" in log:
        result = "proved"
        lines = [f"PROVED {args.name}: the mutant equals the RTL at the part's ports ({mode}, {size}, "
                 f"{seconds:.0f} s)"]
    elif re.search(r"Networks are not equivalent", log, re.IGNORECASE):
        frame = re.search(r"was asserted in frame (\d+)", log)
        frame = frame.group(1) if frame else "unknown"
        result = "different"
        lines = [f"DIFFERENT {args.name}: an output differs in step {frame} ({mode}, {size}, {seconds:.0f} s)"]
        lines += [f"  {line}" for line in differences(work)]
    else:
        result = "undecided"
        lines = [f"UNDECIDED {args.name}: no answer within the limits ({mode}, {size}, {seconds:.0f} s), "
                 "which is no pass"]

    with open(os.path.join(work, "result.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if result != args.expect:
        print(f"FAIL {args.name}: expected {args.expect}, got {result}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
