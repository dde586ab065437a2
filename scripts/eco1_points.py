#!/usr/bin/env python3
"""Patch points of ECO 1 in the release 1.0 routed netlist, written as Tcl for flow/eco1.tcl."""

import argparse
import glob
import itertools
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist, trace  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")
VECTORS = 4096
MASK = (1 << VECTORS) - 1
LANES = 4


class Failure(Exception):
    pass


# Liberty functions
def liberty_functions(folder):
    functions = {}
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not files:
        raise Failure(f"no slow-corner Liberty in {folder}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n  cell \(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n  cell \(|\Z)", text, re.S):
            for pin in re.finditer(r"\bpin \(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", cell.group(2), re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = parse_function(function.group(1))
    return functions


def parse_function(text):
    tokens = re.findall(r"\w+|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise Failure(f"unparsed function {text}")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise Failure(f"unparsed function {text}")
    return tree


def evaluate(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "not":
        return ~evaluate(tree[1], pins) & MASK
    left = evaluate(tree[1], pins)
    right = evaluate(tree[2], pins)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Netlist
class Netlist:
    def __init__(self, path, functions):
        self.ports, self.cells, self.all_drivers = read_netlist(path)
        self.functions = functions
        self.drivers = {net: source for net, source in self.all_drivers.items() if source[0] != "assign"}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin not in outputs and pin not in ("QN", "Q"):
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, name):
        matches = [cell for cell in self.cells if cell.startswith("\\" + name + "$")]
        if len(matches) != 1:
            raise Failure(f"register {name}: {len(matches)} matches in the netlist")
        return matches[0]

    def pin(self, instance, pin):
        cell, pins = self.cells[instance]
        if pin not in pins:
            raise Failure(f"{instance} ({cell}) has no pin {pin}")
        return pins[pin]

    def cone(self, roots):
        """Combinational nets behind the roots, drivers first, and the nets where the cone stops."""
        order = []
        seen = set()
        boundary = set()
        stack = [(net, False) for net in roots]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            source = self.drivers.get(net)
            if source is None:
                boundary.add(net)
                continue
            cell, pins = self.cells[source[0]]
            if SEQUENTIAL.match(cell) or cell not in self.functions:
                boundary.add(net)
                continue
            stack.append((net, True))
            outputs = self.functions[cell]
            for pin, input_net in pins.items():
                if pin not in outputs:
                    stack.append((input_net, False))
        return order, boundary

    def simulate(self, order, values):
        for net in order:
            name, pin = self.drivers[net]
            cell, pins = self.cells[name]
            inputs = {key: values[value] for key, value in pins.items() if key not in self.functions[cell]}
            values[net] = evaluate(self.functions[cell][pin], inputs)
        return values


def pack(samples, bit):
    word = 0
    for index, sample in enumerate(samples):
        if (sample >> bit) & 1:
            word |= 1 << index
    return word


def find_net(netlist, order, values, target, what):
    """The cone's net whose simulated value is the target, the one with the most loads if several."""
    found = [net for net in order if values[net] == target]
    if not found:
        raise Failure(f"no net of the netlist computes {what}")
    return max(found, key=lambda net: (len(netlist.loads.get(net, [])), net))


# Saturation nets of a coarse-code unit
def saturation_nets(netlist, unit, generator):
    roots = [netlist.pin(netlist.register(f"{unit}.res_s3[{bit}]"), "D") for bit in range(14)]
    order, boundary = netlist.cone(roots)
    samples = [generator.getrandbits(16) for _ in range(VECTORS)]
    levels = []
    for sample in samples:
        signed = sample - 65536 if sample & 0x8000 else sample
        if generator.random() < 0.5:
            level = signed - generator.randint(-9000, 9000)
        else:
            level = generator.randint(-65536, 65535)
        levels.append(level & 0x1FFFF)
    run = generator.getrandbits(VECTORS)

    values = {}
    for bit in range(16):
        values[netlist.pin(netlist.register(f"{unit}.x_s2[{bit}]"), "QN")] = ~pack(samples, bit) & MASK
    for bit in range(17):
        values[netlist.pin(netlist.register(f"{unit}.level_s2[{bit}]"), "QN")] = ~pack(levels, bit) & MASK
    run_register = netlist.register(f"{unit}.run_s2")
    values[netlist.pin(run_register, "QN")] = ~run & MASK
    for net in boundary:
        values.setdefault(net, generator.getrandbits(VECTORS))
    netlist.simulate(order, values)

    above = 0
    below = 0
    for index, (sample, level) in enumerate(zip(samples, levels)):
        difference = (sample - 65536 if sample & 0x8000 else sample) - (level - 131072 if level & 0x10000 else level)
        if difference > 8191:
            above |= 1 << index
        if difference < -8192:
            below |= 1 << index
    if above == 0 or below == 0 or (above | below) == MASK:
        raise Failure(f"{unit}: the stimulus does not reach both ends of the range")
    return {
        "pos": find_net(netlist, order, values, above, f"{unit}: difference above 8191"),
        "nneg": find_net(netlist, order, values, ~below & MASK, f"{unit}: difference not below -8192"),
        "nrun": netlist.pin(run_register, "QN"),
    }


# Address decode of the register file
def high_zero_net(netlist, generator):
    roots = [netlist.pin(netlist.register("u_regs.rsp_error"), "D")]
    roots += [netlist.pin(netlist.register(f"u_regs.rsp_rdata[{bit}]"), "D") for bit in range(LANES)]
    order, boundary = netlist.cone(roots)
    addresses = []
    for _ in range(VECTORS):
        choice = generator.random()
        if choice < 0.6:
            addresses.append(generator.randint(0, 15))
        elif choice < 0.8:
            addresses.append(generator.getrandbits(14))
        else:
            addresses.append(generator.randint(0, 15) | (1 << generator.randint(4, 13)))
    values = {}
    for bit in range(2, 16):
        values[netlist.pin(netlist.register(f"u_bridge.req_addr[{bit}]"), "QN")] = ~pack(addresses, bit - 2) & MASK
    for net in boundary:
        values.setdefault(net, generator.getrandbits(VECTORS))
    netlist.simulate(order, values)
    target = 0
    for index, address in enumerate(addresses):
        if address >> 4 == 0:
            target |= 1 << index
    return find_net(netlist, order, values, target, "req_addr[15:6] == 0")


# Placement
def read_positions(path):
    positions = {}
    rows = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                rows = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if rows:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not positions:
        raise Failure(f"no placed components in {path}")
    return positions


def centre(points):
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Reset copies: nets of the buffer tree behind the synchronizer that carry the active-high reset
def reset_nets(netlist):
    root = netlist.pin(netlist.register("u_rst_sync_core.second_stage"), "QN")
    found = []
    stack = [(root, True)]
    seen = set()
    while stack:
        net, active_high = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if active_high:
            found.append(net)
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.cells[name]
            if re.match(r"(BUF|HB\d)", cell):
                stack.append((pins["Y"], active_high))
            elif re.match(r"INV", cell):
                stack.append((pins["Y"], not active_high))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of release 1.0")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of release 1.0")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out", required=True, help="Tcl file of patch points")
    args = parser.parse_args()

    try:
        functions = liberty_functions(args.liberty)
        netlist = Netlist(args.netlist, functions)
        positions = read_positions(args.def_file)
        generator = random.Random(1)
        lines = [f"# generated by scripts/eco1_points.py from {args.netlist}", ""]
        plan = []

        def place(name):
            key = name.lstrip("\\")
            if key not in positions:
                raise Failure(f"{name} is not placed in {args.def_file}")
            return positions[key]

        def driver_place(net):
            if net not in netlist.drivers:
                raise Failure(f"net {net} has no driver")
            return place(netlist.drivers[net][0])

        def setting(kind, key, value):
            lines.append(f"set {{eco1_{kind}({key})}} {{{value}}}")

        # The database keeps a Verilog escaped name with its brackets escaped, apart from bus bits
        def database_name(name):
            if not name.startswith("\\"):
                return name
            return name[1:].replace("[", "\\[").replace("]", "\\]")

        # Nets that the new cells read
        unit_targets = []
        for unit_index in range(LANES):
            unit = f"u_coarse{unit_index}"
            nets = saturation_nets(netlist, unit, generator)
            for key, net in nets.items():
                setting("net", f"{key}_{unit_index}", net)
                plan.append(f"net {key}_{unit_index} {net} ({len(netlist.loads.get(net, []))} loads)")
            target = centre([driver_place(nets["pos"]), driver_place(nets["nneg"]),
                             place(netlist.register(f"{unit}.run_s2"))])
            unit_targets.append(target)
            setting("target", f"unit_{unit_index}", f"{target[0]} {target[1]}")

        high_zero = high_zero_net(netlist, generator)
        setting("net", "high_zero", high_zero)
        plan.append(f"net high_zero {high_zero} ({len(netlist.loads.get(high_zero, []))} loads)")

        registers = {
            "naddr_2": "u_bridge.req_addr[2]", "naddr_3": "u_bridge.req_addr[3]",
            "naddr_4": "u_bridge.req_addr[4]", "naddr_5": "u_bridge.req_addr[5]",
            "nvalid": "u_bridge.req_valid", "nwrite": "u_bridge.req_write",
            "ndelay_0": "u_regs.cfg_delay[0]", "ndelay_1": "u_regs.cfg_delay[1]",
        }
        for lane in range(LANES):
            registers[f"nwdata_{lane}"] = f"u_bridge.req_wdata[{lane}]"
        for key, register in registers.items():
            net = netlist.pin(netlist.register(register), "QN")
            setting("net", key, net)
            plan.append(f"net {key} {net}")
        for lane in range(LANES):
            instance = netlist.register(f"u_regs.rsp_rdata[{lane}]")
            setting("register", f"rdata_{lane}", database_name(instance))
            plan.append(f"register rdata_{lane} {instance} D {netlist.pin(instance, 'D')}")
        instance = netlist.register("u_regs.rsp_error")
        setting("register", "error", database_name(instance))
        plan.append(f"register error {instance} D {netlist.pin(instance, 'D')}")

        # Targets of the register file's cells
        units = centre(unit_targets)
        decode = centre([place(netlist.register(registers[key])) for key in
                         ("naddr_2", "naddr_3", "naddr_4", "naddr_5", "nvalid")] + [driver_place(high_zero)])
        select = centre([place(netlist.register(registers["ndelay_0"])), place(netlist.register(registers["ndelay_1"])),
                         units])
        setting("target", "decode", f"{decode[0]} {decode[1]}")
        setting("target", "select", f"{select[0]} {select[1]}")
        flag_targets = []
        for lane in range(LANES):
            target = centre([place(netlist.register(f"u_regs.rsp_rdata[{lane}]")),
                             place(netlist.register(f"u_bridge.req_wdata[{lane}]")), units])
            flag_targets.append(target)
            setting("target", f"flag_{lane}", f"{target[0]} {target[1]}")
            rdata = place(netlist.register(f"u_regs.rsp_rdata[{lane}]"))
            setting("target", f"rdata_{lane}", f"{rdata[0]} {rdata[1]}")
        error = place(netlist.register("u_regs.rsp_error"))
        setting("target", "error", f"{error[0]} {error[1]}")

        # Reset copy for each gate that reads it: the nearest that drives fewer than 32 loads
        resets = [(net, driver_place(net)) for net in reset_nets(netlist)
                  if net in netlist.drivers and len(netlist.loads.get(net, [])) < 32]
        if not resets:
            raise Failure("no net carries the synchronized core reset")
        reset_users = {f"unit_{index}": target for index, target in enumerate(unit_targets)}
        reset_users.update({f"flag_{lane}": target for lane, target in enumerate(flag_targets)})
        for key, target in reset_users.items():
            net = min(resets, key=lambda entry: (distance(entry[1], target), entry[0]))[0]
            setting("net", f"reset_{key}", net)
            plan.append(f"net reset_{key} {net}")

        # Scan chains
        chains = []
        for chain in range(16):
            elements, _, source = trace(chain, netlist.cells, netlist.all_drivers)
            if source != f"scan_in[{chain}]":
                raise Failure(f"chain {chain} starts at {source}")
            chains.append(elements)
        lengths = [sum(1 for kind, _ in elements if kind == "flop") for elements in chains]
        new_flops = [(f"u_coarse{index}.sat_s3", unit_targets[index]) for index in range(LANES)]
        new_flops += [(f"u_regs.sat[{lane}]", flag_targets[lane]) for lane in range(LANES)]
        if max(lengths) - min(lengths) > 1:
            raise Failure(f"release chains are {min(lengths)} to {max(lengths)} flops long")
        short = [chain for chain, length in enumerate(lengths) if length == min(lengths)]
        if len(short) > len(new_flops) or len(short) == len(lengths):
            raise Failure(f"{len(short)} short chains for {len(new_flops)} new flops")

        # Leaf nets of the core_clk tree, behind the clock mux through buffers only, so no lane gate
        core_leaves = set()
        stack = [netlist.pin("\\u_clk_mux_core.u_ao", "Y")]
        while stack:
            net = stack.pop()
            for name, pin in netlist.loads.get(net, []):
                cell, pins = netlist.cells[name]
                if re.match(r"BUF", cell) and pins["Y"] not in core_leaves:
                    core_leaves.add(pins["Y"])
                    stack.append(pins["Y"])
        if not core_leaves:
            raise Failure("no buffer of the core_clk tree found behind u_clk_mux_core")

        # Core flops outside the lanes, on a leaf of that tree
        unit_flop = re.compile(r"\\u_(coarse\d|regs|bridge|fir|coarse_delay|capture|lms|coef_bank)\.")
        core_flops = []
        for name, (cell, pins) in netlist.cells.items():
            if cell.startswith("SDF") and unit_flop.match(name) and pins.get("CLK") in core_leaves \
                    and not re.search(r"sync", name):
                core_flops.append((name, place(name)))

        # Clock and scan enable of each new flop: those of the nearest such flop
        for name, target in new_flops:
            neighbour = min(core_flops, key=lambda entry: (distance(entry[1], target), entry[0]))[0]
            setting("clock", name, netlist.pin(neighbour, "CLK"))
            setting("scan_enable", name, netlist.pin(neighbour, "SE"))
            plan.append(f"clock {name} {netlist.pin(neighbour, 'CLK')} and scan enable "
                        f"{netlist.pin(neighbour, 'SE')}, from {neighbour}")

        # Links that can take a new flop: both ends core flops, no synchronizer or lockup between
        flop_names = {name for name, _ in core_flops}

        def nearest_link(chain, target):
            best = None
            elements = chains[chain]
            for (kind, name), (next_kind, next_name) in zip(elements, elements[1:]):
                if kind != "flop" or next_kind != "flop" or name not in flop_names or next_name not in flop_names:
                    continue
                entry = (distance(place(name), target), name, next_name)
                if best is None or entry < best:
                    best = entry
            return best

        costs = {}
        for index, (name, target) in enumerate(new_flops):
            for chain in range(16):
                link = nearest_link(chain, target)
                if link:
                    costs[index, chain] = link

        # Each short chain takes one new flop, and every other new flop the nearest chain that has none yet. The
        # short chains' flops are chosen to keep the longest scan wires as short as they can be.
        others = [chain for chain in range(16) if chain not in short]
        best_plan = None
        for picked in itertools.permutations(range(len(new_flops)), len(short)):
            if any((index, chain) not in costs for index, chain in zip(picked, short)):
                continue
            choice = dict(zip(picked, short))
            total = sum(costs[index, chain][0] for index, chain in choice.items())
            used = set(short)
            for index in range(len(new_flops)):
                if index in choice:
                    continue
                options = [(costs[index, chain][0], chain) for chain in others
                           if chain not in used and (index, chain) in costs]
                if not options:
                    total = None
                    break
                cost, chain = min(options)
                choice[index] = chain
                used.add(chain)
                total += cost
            if total is not None and (best_plan is None or (total, sorted(choice.items())) < best_plan[:2]):
                best_plan = (total, sorted(choice.items()), choice)
        if best_plan is None:
            raise Failure("the new flops cannot be spread over the chains within one flop")

        for index, (name, target) in enumerate(new_flops):
            chain = best_plan[2][index]
            length, previous, following = costs[index, chain]
            setting("chain", name, chain)
            setting("previous", name, database_name(previous))
            setting("following", name, database_name(following))
            setting("link", name, netlist.pin(following, "SI"))
            plan.append(f"scan {name} chain {chain} ({lengths[chain]} flops) between {previous} and {following}, "
                        f"{length / 1000:.1f} um from its place, link net {netlist.pin(following, 'SI')}")

        lines.append("")
        lines += [f"# {entry}" for entry in plan]
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(plan))
    except (Failure, KeyError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
