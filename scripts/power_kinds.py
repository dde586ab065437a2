#!/usr/bin/env python3
"""Power of each unit by kind, from the sign-off run's instance power.

A register's clock pin draws internal power even while its data stands
still, and the instance table does not tell that part from the rest. We
take it from a second power analysis with the same libraries, parasitics
and clock activity, in which every net outside the clock trees is held
(no toggles, same duty). A register's internal power in that run is its
clock-pin power.
"""

import argparse
import collections
import fnmatch
import gzip
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_area  # noqa: E402

KINDS = ["clock tree", "register clock pins", "other sequential", "combinational", "leakage", "macros"]
HELD_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_clock_pins.tcl")
fail = unit_area.fail


def read_liberty_roles(paths):
    """Clock pins, register cells and clock gates of the given Liberty files."""
    roles = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            clock_pins = set()
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                if re.search(r"\bclock\s*:\s*true\b", body[pin.end():stop]):
                    clock_pins.add(pin.group(1))
            register = re.search(r"\b(ff|latch)\s*\(", body) is not None
            gate = "clock_gating_integrated_cell" in body
            roles[name] = (clock_pins, register, gate)
    return roles


def read_ports(path):
    """Output port names of a flat Verilog netlist, buses bit by bit."""
    with open(path) as handle:
        text = handle.read()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if match.group(1) is None:
            outputs.add(match.group(3))
            continue
        high, low = int(match.group(1)), int(match.group(2))
        for bit in range(min(high, low), max(high, low) + 1):
            outputs.add(f"{match.group(3)}[{bit}]")
    if not outputs:
        fail(f"no output ports read from {path}")
    return outputs


def net_name(net):
    return net.replace("\\", "").strip()


def unit_owners(instances, library):
    """Unit of every instance, by unit_area's rule: nearest named sink."""
    drivers = {}
    for index, (name, cell, pins) in enumerate(instances):
        if cell not in library:
            fail(f"cell {cell} of {name} is in no Liberty file")
        for pin, net in pins.items():
            if pin in library[cell][1] and net:
                drivers[net] = index

    owner = [None] * len(instances)
    queue = collections.deque()
    for index, (name, cell, pins) in enumerate(instances):
        if unit_area.named(name):
            owner[index] = unit_area.unit_of(name) or f"Other ({name.split('.')[0]})"
            queue.append(index)
    while queue:
        index = queue.popleft()
        name, cell, pins = instances[index]
        for pin, net in pins.items():
            if pin in library[cell][1]:
                continue
            driver = drivers.get(net)
            if driver is not None and owner[driver] is None:
                owner[driver] = owner[index]
                queue.append(driver)
    return owner


def clock_nets(instances, library, roles, clock_ports, output_ports):
    """Nets that carry a clock from a clock port to a clock pin or port.

    A net counts when it is reached forward from a clock port through logic
    and clock gates, and reaches a clock pin or an output port backwards.
    Select and enable nets of muxes and gates fail the first test, and
    clocks used as data fail the second.
    """
    loads = collections.defaultdict(list)
    drivers = {}
    for index, (name, cell, pins) in enumerate(instances):
        for pin, net in pins.items():
            if not net:
                continue
            if pin in library[cell][1]:
                drivers[net_name(net)] = index
            else:
                loads[net_name(net)].append((index, pin))

    def passes(index, pin):
        cell = instances[index][1]
        clock_pins, register, gate = roles[cell]
        if gate:
            return pin in clock_pins
        return not register and not cell.startswith("fakeram")

    for port in clock_ports:
        if port not in loads:
            fail(f"clock port {port} drives nothing in the netlist")
    forward = set(clock_ports)
    queue = collections.deque(clock_ports)
    while queue:
        net = queue.popleft()
        for index, pin in loads.get(net, []):
            if not passes(index, pin):
                continue
            name, cell, pins = instances[index]
            for out_pin, out_net in pins.items():
                out_net = net_name(out_net)
                if out_pin in library[cell][1] and out_net and out_net not in forward:
                    forward.add(out_net)
                    queue.append(out_net)

    seeds = set()
    for net in forward:
        if net in output_ports:
            seeds.add(net)
        for index, pin in loads.get(net, []):
            if pin in roles[instances[index][1]][0]:
                seeds.add(net)
    clocked = set(seeds)
    queue = collections.deque(seeds)
    while queue:
        net = queue.popleft()
        index = drivers.get(net)
        if index is None:
            continue
        name, cell, pins = instances[index]
        for pin, in_net in pins.items():
            in_net = net_name(in_net)
            if pin in library[cell][1] or in_net not in forward or in_net in clocked:
                continue
            if passes(index, pin):
                clocked.add(in_net)
                queue.append(in_net)
    return clocked


def read_instance_power(path):
    """Internal, switching and leakage power in W of each instance of a power table."""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w"]
        if header[:5] != wanted:
            fail(f"{path} is not an instance power table")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) < 5:
                    raise ValueError
                power[fields[0]] = tuple(float(value) for value in fields[2:5])
            except ValueError:
                fail(f"{path} line {number} can't be read: {line.strip()}")
    if not power:
        fail(f"no instances in {path}")
    return power


def run_held(args, nets, held):
    """Power of every instance with only the clock nets toggling, by timing analysis."""
    os.makedirs(os.path.dirname(os.path.abspath(held)), exist_ok=True)
    net_file = held + ".clock_nets"
    with open(net_file, "w") as handle:
        handle.write("\n".join(sorted(nets)) + "\n")
    for path in [args.odb, args.spef, args.activity] + (args.sdc or []):
        if not path or not os.path.exists(path):
            fail(f"the held run needs {path}, which is missing")
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBERTY": " ".join(args.liberty),
        "POWER_ODB": args.odb,
        "POWER_SPEF": args.spef,
        "POWER_SDC": " ".join(args.sdc or []),
        "POWER_ACTIVITY": args.activity,
        "POWER_CLOCK_NETS": net_file,
        "POWER_OUT": held,
    })
    log = held + ".log"
    command = [args.analysis, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", HELD_SCRIPT]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "HELD POWER DONE" not in text:
        fail(f"the held run failed, see {log}")


def macro_extra(limits):
    """Power added to each macro instance, in mW, from the limits' [power] table."""
    if not limits:
        return {}
    with open(limits, "rb") as handle:
        settings = tomllib.load(handle)
    return dict(settings.get("power", {}).get("macro_mw", {}))


def parse_groups(texts):
    groups = []
    for text in texts or []:
        if "=" not in text:
            fail(f"group {text} is not NAME=PATTERN[,PATTERN]")
        name, patterns = text.split("=", 1)
        groups.append((name, patterns.split(",")))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the power run's libraries, macros included")
    parser.add_argument("--power", required=True, help="instance power table of the workload run")
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--held", required=True, help="instance power table of the held run, made when missing")
    parser.add_argument("--odb")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", nargs="*")
    parser.add_argument("--activity")
    parser.add_argument("--analysis", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limits", help="limits file whose [power] macro_mw is added to each macro")
    parser.add_argument("--group", action="append", help="NAME=PATTERN[,PATTERN] of register instance names")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = unit_area.read_liberty(args.liberty)
    roles = read_liberty_roles(args.liberty)
    instances = unit_area.read_netlist(args.netlist)
    owner = unit_owners(instances, library)
    outputs = read_ports(args.netlist)
    nets = clock_nets(instances, library, roles, args.clock_ports, outputs)
    if not nets:
        fail(f"no clock net found from {' '.join(args.clock_ports)}")
    power = read_instance_power(args.power)
    if not os.path.exists(args.held):
        run_held(args, nets, args.held)
    held = read_instance_power(args.held)
    extra = macro_extra(args.limits)

    # Kind of every instance
    kinds = []
    for name, cell, pins in instances:
        register = roles[cell][1]
        drives_clock = any(pin in library[cell][1] and net_name(net) in nets for pin, net in pins.items())
        if cell.startswith("fakeram"):
            kinds.append("macro")
        elif register:
            kinds.append("register")
        elif drives_clock:
            kinds.append("clock")
        else:
            kinds.append("logic")

    # Sums by unit
    table = collections.OrderedDict()
    for prefix, unit in unit_area.UNITS:
        table.setdefault(unit, [0] + [0.0] * len(KINDS))
    macros = [0] + [0.0] * len(KINDS)
    missing = []
    for index, (name, cell, pins) in enumerate(instances):
        if name not in power:
            missing.append(name)
            continue
        internal, switching, leakage = (value * 1e3 for value in power[name])
        kind = kinds[index]
        if kind == "macro":
            if cell not in extra and args.limits:
                fail(f"{args.limits} gives no macro_mw for {cell}")
            macros[1 + KINDS.index("macros")] += internal + switching + leakage + extra.get(cell, 0.0)
            continue
        row = table.setdefault(owner[index] or unit_area.UNDRIVEN, [0] + [0.0] * len(KINDS))
        row[1 + KINDS.index("leakage")] += leakage
        if kind == "clock":
            row[1 + KINDS.index("clock tree")] += internal + switching
        elif kind == "register":
            if name not in held:
                fail(f"register {name} is not in the held run {args.held}")
            pin_power = held[name][0] * 1e3
            row[0] += 1
            row[1 + KINDS.index("register clock pins")] += pin_power
            row[1 + KINDS.index("other sequential")] += internal - pin_power + switching
        else:
            row[1 + KINDS.index("combinational")] += internal + switching
    if missing:
        fail(f"{len(missing)} instances have no power, {missing[0]} the first")
    netlist_names = {name for name, cell, pins in instances}
    outside = sum(sum(values) for name, values in power.items() if name not in netlist_names) * 1e3

    # Clock tree cells that serve one group alone, and the leaf drivers' share by sinks
    groups = parse_groups(args.group)
    group_of = {}
    for index, (name, cell, pins) in enumerate(instances):
        if kinds[index] == "register":
            for group, patterns in groups:
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                    group_of[index] = group
                    break
    loads = collections.defaultdict(list)
    for index, (name, cell, pins) in enumerate(instances):
        for pin, net in pins.items():
            if net and pin not in library[cell][1] and net_name(net) in nets:
                loads[net_name(net)].append(index)
    sinks = {}

    def sinks_of(index):
        if index in sinks:
            return sinks[index]
        sinks[index] = found = set()
        name, cell, pins = instances[index]
        for pin, net in pins.items():
            if pin in library[cell][1] and net_name(net) in nets:
                for load in loads[net_name(net)]:
                    if kinds[load] == "clock":
                        found |= sinks_of(load)
                    else:
                        found.add(load)
        return found

    own_tree = collections.defaultdict(float)
    leaf_share = collections.defaultdict(float)
    for index, (name, cell, pins) in enumerate(instances):
        if kinds[index] != "clock":
            continue
        internal, switching, leakage = (value * 1e3 for value in power[name])
        served = {group_of.get(sink) for sink in sinks_of(index)}
        if len(served) == 1 and None not in served:
            own_tree[served.pop()] += internal + switching
        direct = [load for pin, net in pins.items() if pin in library[cell][1] and net_name(net) in nets
                  for load in loads[net_name(net)] if kinds[load] != "clock"]
        for load in direct:
            if load in group_of:
                leaf_share[group_of[load]] += (internal + switching) / len(direct)

    # Report
    lines = [f"Power by kind of {args.netlist}, in mW, from {args.power}", ""]
    lines.append(f"Register clock pins are each flop's and latch's internal power in a second run with the clock nets "
                 f"toggling as in the workload and every other net held ({args.held}). Other sequential is the rest "
                 f"of their internal power and their switching power. Leakage is that of the standard cells.")
    if extra:
        added = ", ".join(f"{cell} {value} mW" for cell, value in sorted(extra.items()))
        lines.append(f"Macros are their Liberty power plus the power that {args.limits} adds to each ({added}).")
    lines.append(f"{len(nets)} clock nets from {', '.join(args.clock_ports)}.")
    lines.append("")
    heading = f"{'unit':46} {'flops':>6}" + "".join(f" {kind:>11}" for kind in ["clock tree", "clock pins", "other seq",
                                                                           "comb", "leakage", "macros", "total"])
    lines.append(heading)
    sums = [0] + [0.0] * len(KINDS)
    for unit, row in list(table.items()) + [("macros", macros)]:
        lines.append(f"{unit:46} {row[0]:6d}" + "".join(f" {value:11.3f}" for value in row[1:]) + f" {sum(row[1:]):11.3f}")
        sums = [total + value for total, value in zip(sums, row)]
    lines.append(f"{'total':46} {sums[0]:6d}" + "".join(f" {value:11.3f}" for value in sums[1:]) + f" {sum(sums[1:]):11.3f}")
    lines.append("")
    lines.append(f"Instances of the power table outside the netlist (fill, tap and decap cells): {outside:.3f} mW")

    if groups:
        lines.append("")
        lines.append("Register groups: own clock tree is the clock cells whose every sink is in the group, leaf share "
                     "the part of each last clock driver's power that its group sinks take by count.")
        lines.append("")
        lines.append(f"{'group':28} {'flops':>6} {'clock pins':>11} {'other seq':>11} {'own tree':>11} {'leaf share':>11}")
        for group, patterns in groups:
            members = [index for index, name in group_of.items() if name == group]
            if not members:
                fail(f"group {group} matches no register")
            pin_power = sum(held[instances[index][0]][0] for index in members) * 1e3
            other = sum(power[instances[index][0]][0] + power[instances[index][0]][1] for index in members) * 1e3
            lines.append(f"{group:28} {len(members):6d} {pin_power:11.3f} {other - pin_power:11.3f} "
                         f"{own_tree[group]:11.3f} {leaf_share[group]:11.3f}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
