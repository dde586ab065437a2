#!/usr/bin/env python3
"""Where each pipeline stage's registers stand along the long axis of a routed DEF, and the repeaters behind them."""

import argparse
import re
import statistics
import sys

# Pipeline registers by stage, as the synthesized names give them
STAGES = [
    ("input pins", None),
    ("stage 0, input register", r"u_coarse\d\.x_s0\\?\["),
    ("stage 1, sample copy", r"u_coarse\d\.x_s1\\?\["),
    ("stage 2, level register", r"u_coarse\d\.level_s2\\?\["),
    ("stage 3, residual", r"u_coarse\d\.res_s3\\?\["),
    ("stage 4, FIR history", r"u_fir\.g_current\\?\[\d\\?\]\.value\\?\["),
    ("stage 8, transport", r"u_lane_\w\d\.data_s8\\?\["),
    ("stage 9, launch", r"u_lane_\w\d\.data_out\\?\["),
]
REPEATER = re.compile(r"^(BUF|INV|HB)")


def read_def(path):
    dbu = None
    places = {}
    masters = {}
    pins = {}
    nets = {}
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[words[1]] = (int(match.group(1)), int(match.group(2)))
            elif section == "PINS" and words[0] == "-":
                net = words[1]
            elif section == "PINS" and net and re.search(r"(PLACED|FIXED) \(", line):
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                pins[net] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS" and words[0] == "-":
                net = words[1]
                nets[net] = []
            elif section == "NETS" and net is not None and words[0] == "(":
                nets[net].extend(re.findall(r"\( (\S+) (\S+) \)", line))
    if dbu is None or not places or not nets:
        raise ValueError(f"{path}: no UNITS, COMPONENTS or NETS")
    return dbu, places, masters, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        dbu, places, masters, pins, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # Repeaters behind each instance: follow output nets through buffers and inverters
    loads = {}
    driver_net = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if pin in ("Y", "Q", "QN"):
                driver_net[inst] = net
        loads[net] = [inst for inst, pin in terminals if inst != "PIN" and pin not in ("Y", "Q", "QN")]

    def repeaters_behind(inst, net=None):
        count = 0
        stack = [net if net else driver_net.get(inst)]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                if REPEATER.match(masters.get(load, "")):
                    count += 1
                    stack.append(driver_net.get(load))
        return count

    lines = [f"Pipeline stages along x in {args.def_file}", "",
             f"{'stage':28s} {'count':>6s} {'x min':>8s} {'x median':>9s} {'x max':>8s} {'repeaters behind':>17s}"]
    for name, pattern in STAGES:
        if pattern is None:
            ports = [net for net in pins if re.match(r"smp_data\[", net)]
            xs = [pins[net][0] / dbu for net in ports]
            behind = sum(repeaters_behind(None, net) for net in ports)
        else:
            members = [inst for inst in places if re.match(pattern, inst)]
            xs = [places[inst][0] / dbu for inst in members]
            behind = sum(repeaters_behind(inst) for inst in members)
        if not xs:
            print(f"FAIL no instance of {name}")
            return 1
        lines.append(f"{name:28s} {len(xs):6d} {min(xs):8.1f} {statistics.median(xs):9.1f} {max(xs):8.1f} {behind!s:>17s}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
