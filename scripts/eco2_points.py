#!/usr/bin/env python3
"""Patch points of ECO 2 in the release 1.4 routed netlist, written as Tcl for the ECO's edit."""

import argparse
import itertools
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_points import (MASK, SEQUENTIAL, VECTORS, Failure, Netlist, centre,  # noqa: E402
                         distance, liberty_functions, read_positions)
from scan_chains import trace  # noqa: E402

LANES = {"c0": (16, 0x8080), "c1": (16, 0x8080), "f0": (28, 0), "f1": (28, 0)}
NEW_FLOPS = ["u_lane_hold.count[0]", "u_lane_hold.count[1]", "u_lane_hold.count[2]", "u_lane_hold.hold"]
LANE_PORTS = re.compile(r"^(c0_data|c1_data|f0_data|f1_data|dac_ck)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
UNIT_FLOP = re.compile(r"\\u_(coarse\d|regs|bridge|fir|coarse_delay|capture|lms|coef_bank)\.")

# A group of more loads than this gets the stronger driver
STRONG_LOADS = 8


# Reset tree: nets behind the synchronizer through buffers and inverters, with their polarity
def reset_tree(netlist):
    root = netlist.pin(netlist.register("u_rst_sync_core.second_stage"), "QN")
    tree = {}
    stack = [(root, True)]
    while stack:
        net, active_high = stack.pop()
        if net in tree:
            continue
        tree[net] = active_high
        for name, _ in netlist.loads.get(net, []):
            cell, pins = netlist.cells[name]
            if BUFFER.match(cell):
                stack.append((pins["Y"], active_high))
            elif INVERTER.match(cell):
                stack.append((pins["Y"], not active_high))
    return tree


# Reset inputs in the D cone of one transport flop
def reset_inputs(netlist, tree, flop):
    found = []
    cone = []
    seen = set()
    stack = [netlist.pin(flop, "D")]
    while stack:
        net = stack.pop()
        if net in seen or net in tree:
            continue
        seen.add(net)
        source = netlist.drivers.get(net)
        if source is None:
            continue
        cell, pins = netlist.cells[source[0]]
        if SEQUENTIAL.match(cell) or cell not in netlist.functions:
            continue
        cone.append(net)
        for pin, input_net in pins.items():
            if pin in netlist.functions[cell]:
                continue
            if input_net in tree:
                found.append((source[0], cell, pin, input_net, tree[input_net]))
            else:
                stack.append(input_net)
    return found, cone


# The cone must load the reset code whenever the reset is asserted, and be free of it otherwise
def check_cone(netlist, tree, flop, reset_value, generator):
    roots = [netlist.pin(flop, "D")]
    order, boundary = netlist.cone(roots)
    reset = generator.getrandbits(VECTORS)
    values = {}
    for net in boundary:
        if net in tree:
            values[net] = reset if tree[net] else ~reset & MASK
        else:
            values[net] = generator.getrandbits(VECTORS)
    for net in order:
        if net in tree:
            values[net] = reset if tree[net] else ~reset & MASK
    order = [net for net in order if net not in tree]
    netlist.simulate(order, values)
    data = values[roots[0]]
    expected = reset if reset_value else 0
    if data & reset != expected:
        raise Failure(f"{flop} does not load {reset_value} in reset")
    if data & ~reset & MASK == 0 or data & ~reset & MASK == ~reset & MASK:
        raise Failure(f"{flop} does not take its data out of reset")


def lane_nets(netlist, tree):
    """Nets of the lanes that the ECO keeps as routed: every net behind a lane port back to the launch flops and the
    lane clock gates, and each launch flop's clock and data nets"""
    nets = set()
    stack = [net for net in netlist.all_drivers if LANE_PORTS.match(net)]
    stack += [net for name, (cell, pins) in netlist.cells.items() for pin, net in pins.items()
              if LANE_PORTS.match(net)]
    launch = [name for name in netlist.cells if re.match(r"\\u_lane_(c0|c1|f0|f1)\.data_out\[", name)]
    if len(launch) != 88:
        raise Failure(f"{len(launch)} launch flops, not 88")
    for name in launch:
        _, pins = netlist.cells[name]
        stack += [pins["CLK"], pins["D"]]
    while stack:
        net = stack.pop()
        if net in nets or net in tree:
            continue
        nets.add(net)
        source = netlist.drivers.get(net)
        if source is None:
            continue
        cell, pins = netlist.cells[source[0]]
        if SEQUENTIAL.match(cell):
            continue
        for pin, input_net in pins.items():
            if pin not in netlist.functions.get(cell, {}) and input_net not in ("scan_mode", "scan_en"):
                stack.append(input_net)
    return sorted(net for net in nets if not re.match(r"^1'b|^VDD|^VSS", net))


def lane_hold_points(netlist, positions, def_file, tree, lines, plan, avoid=frozenset()):
    """Adds the lane hold's settings to lines and its steps to plan, and returns the existing nets that the edit
    touches. The new flops' clock, scan enable and scan links keep off the nets in avoid."""
    functions = netlist.functions
    generator = random.Random(2)

    def place(name):
        key = name.lstrip("\\")
        if key not in positions:
            raise Failure(f"{name} is not placed in {def_file}")
        return positions[key]

    def database_name(name):
        if not name.startswith("\\"):
            return name
        return name[1:].replace("[", "\\[").replace("]", "\\]")

    def setting(kind, key, value):
        lines.append(f"set {{eco2_{kind}({key})}} {{{value}}}")

    # Transport flops and the gate of each that takes the core reset
    groups = {}
    transport = []
    for lane, (width, reset_code) in LANES.items():
        for bit in range(width):
            flop = netlist.register(f"u_lane_{lane}.data_s8[{bit}]")
            transport.append(flop)
            check_cone(netlist, tree, flop, (reset_code >> bit) & 1, generator)
            found, cone = reset_inputs(netlist, tree, flop)
            if not found:
                raise Failure(f"{flop}: no gate of its D cone takes the core reset")
            for gate, cell, pin, net, active_high in found:
                output = netlist.cells[gate][1]
                loads = [load for load in netlist.loads.get(next(value for key, value in output.items()
                                                                 if key in functions[cell]), [])]
                if len(loads) != 1:
                    raise Failure(f"{gate} of {flop} drives {len(loads)} loads, so its reset cannot move")
                groups.setdefault((net, active_high), []).append((gate, pin))
                plan.append(f"gate {lane}[{bit}] {gate} {cell} pin {pin} on {net} "
                            f"active-{'high' if active_high else 'low'}, reset code {(reset_code >> bit) & 1}")
    if len(transport) != 88:
        raise Failure(f"{len(transport)} transport flops, not 88")

    # One new driver for each reset net that a gate leaves: OR(reset, hold) for active-high inputs and
    # NOR(reset, hold), built as AND(reset_n, hold_n), for active-low ones
    targets = []
    for index, ((net, active_high), gates) in enumerate(sorted(groups.items())):
        target = centre([place(gate) for gate, _ in gates])
        targets.append(target)
        strength = 4 if len(gates) > STRONG_LOADS else 2
        cell = f"OR2x{strength}" if active_high else f"AND2x{strength}"
        pins = " ".join(f"{database_name(gate)} {pin}" for gate, pin in sorted(gates))
        lines.append(f"lappend eco2_groups {{{index} {net} {'high' if active_high else 'low'} {cell} "
                     f"{{{target[0]} {target[1]}}} {{{pins}}}}}")
        plan.append(f"group {index}: {len(gates)} gates leave {net} (active-{'high' if active_high else 'low'}) "
                    f"for {cell} at {target[0] / 1000:.1f} {target[1] / 1000:.1f} um")

    # The lane hold stands among the transport flops
    hold_target = centre([place(flop) for flop in transport])
    setting("target", "hold", f"{hold_target[0]} {hold_target[1]}")
    plan.append(f"lane hold at {hold_target[0] / 1000:.1f} {hold_target[1] / 1000:.1f} um")

    # Reset of the counter: the nearest active-high copy with a driver of x2 or more and fewer than 32 loads
    candidates = []
    for net, active_high in tree.items():
        if not active_high or net not in netlist.drivers:
            continue
        cell = netlist.cells[netlist.drivers[net][0]][0]
        if re.search(r"x1_|xp", cell) or len(netlist.loads.get(net, [])) >= 32:
            continue
        candidates.append((distance(place(netlist.drivers[net][0]), hold_target), net))
    if not candidates:
        raise Failure("no reset copy can serve the counter")
    reset_net = min(candidates)[1]
    setting("net", "reset", reset_net)
    plan.append(f"counter reset from {reset_net}")

    # Ungated leaves of core_clk: behind the clock mux through buffers only
    core_leaves = set()
    stack = [netlist.pin("\\u_clk_mux_core.u_ao", "Y")]
    while stack:
        net = stack.pop()
        for name, _ in netlist.loads.get(net, []):
            cell, pins = netlist.cells[name]
            if BUFFER.match(cell) and pins["Y"] not in core_leaves:
                core_leaves.add(pins["Y"])
                stack.append(pins["Y"])

    # Links between core flops outside the lanes on ungated leaves, with no lockup between
    core_flops = {name for name, (cell, pins) in netlist.cells.items()
                  if cell.startswith("SDF") and UNIT_FLOP.match(name) and pins.get("CLK") in core_leaves
                  and "sync" not in name}

    # Clock and scan enable of the new flops: those of the nearest transport flop on such a leaf, or of the
    # nearest core flop where the transport flops' nets must stay as routed
    def free(flop):
        return netlist.pin(flop, "CLK") in core_leaves and netlist.pin(flop, "CLK") not in avoid \
            and netlist.pin(flop, "SE") not in avoid

    on_leaves = [flop for flop in transport if free(flop)]
    if not on_leaves and avoid:
        on_leaves = [flop for flop in core_flops if free(flop)]
    if not on_leaves:
        raise Failure("no transport flop sits on an ungated leaf of core_clk")
    neighbour = min(on_leaves, key=lambda flop: (distance(place(flop), hold_target), flop))
    setting("net", "clock", netlist.pin(neighbour, "CLK"))
    setting("net", "scan_enable", netlist.pin(neighbour, "SE"))
    plan.append(f"clock {netlist.pin(neighbour, 'CLK')} and scan enable {netlist.pin(neighbour, 'SE')}, "
                f"from {neighbour}")

    # Scan chains
    chains = []
    for chain in range(16):
        elements, _, source = trace(chain, netlist.cells, netlist.all_drivers)
        if source != f"scan_in[{chain}]":
            raise Failure(f"chain {chain} starts at {source}")
        chains.append(elements)
    lengths = [sum(1 for kind, _ in elements if kind == "flop") for elements in chains]
    if max(lengths) - min(lengths) > 1:
        raise Failure(f"release chains are {min(lengths)} to {max(lengths)} flops long")
    short = [chain for chain, length in enumerate(lengths) if length == min(lengths)]
    others = [chain for chain in range(16) if chain not in short]

    def nearest_link(chain):
        best = None
        elements = chains[chain]
        for (kind, name), (next_kind, next_name) in zip(elements, elements[1:]):
            if kind != "flop" or next_kind != "flop" or name not in core_flops or next_name not in core_flops:
                continue
            if netlist.pin(next_name, "SI") in avoid:
                continue
            entry = (distance(place(name), hold_target) + distance(place(next_name), hold_target),
                     name, next_name)
            if best is None or entry < best:
                best = entry
        return best

    links = {chain: nearest_link(chain) for chain in range(16)}
    if len(short) >= len(NEW_FLOPS):
        pools = [chain for chain in short if links[chain]]
        picked = sorted(pools, key=lambda chain: links[chain])[:len(NEW_FLOPS)]
    else:
        picked = [chain for chain in short if links[chain]]
        if len(picked) < len(short):
            raise Failure("a short chain has no link between core flops")
        rest = sorted((chain for chain in others if links[chain]), key=lambda chain: links[chain])
        picked += rest[:len(NEW_FLOPS) - len(short)]
    if len(picked) != len(NEW_FLOPS):
        raise Failure(f"{len(picked)} chains can take the {len(NEW_FLOPS)} new flops")
    after = list(lengths)
    for chain in picked:
        after[chain] += 1
    if max(after) - min(after) > 1:
        raise Failure(f"the chains would be {min(after)} to {max(after)} flops long")

    # Each new flop takes the chain whose link is nearest, in order
    for name, chain in zip(NEW_FLOPS, sorted(picked, key=lambda chain: links[chain])):
        length, previous, following = links[chain]
        setting("chain", name, chain)
        setting("previous", name, database_name(previous))
        setting("following", name, database_name(following))
        setting("link", name, netlist.pin(following, "SI"))
        plan.append(f"scan {name} chain {chain} ({lengths[chain]} flops) between {previous} and {following}, "
                    f"link net {netlist.pin(following, 'SI')}, {length / 2000:.1f} um from the lane hold")
    plan.append(f"chains {min(lengths)} to {max(lengths)} flops before, {min(after)} to {max(after)} after")

    touched = {net for net, _ in groups} | {reset_net, netlist.pin(neighbour, "CLK"),
                                           netlist.pin(neighbour, "SE")}
    touched |= {netlist.pin(links[chain][2], "SI") for chain in picked}
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of release 1.4")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of release 1.4")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out", required=True, help="Tcl file of patch points")
    parser.add_argument("--lane-nets", required=True, help="list of the lane nets that stay as routed")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, liberty_functions(args.liberty))
        positions = read_positions(args.def_file)
        lines = [f"# generated by scripts/eco2_points.py from {args.netlist}", ""]
        plan = []
        tree = reset_tree(netlist)
        touched = lane_hold_points(netlist, positions, args.def_file, tree, lines, plan)

        # Lane nets
        held = lane_nets(netlist, tree)
        clash = sorted(set(held) & touched)
        if clash:
            raise Failure(f"the ECO would touch lane nets {' '.join(clash)}")
        with open(args.lane_nets, "w") as handle:
            handle.write(f"# generated by scripts/eco2_points.py from {args.netlist}\n")
            handle.write("\n".join(held) + "\n")
        plan.append(f"{len(held)} lane nets stay as routed")

        lines.append("")
        lines += [f"# {entry}" for entry in plan]
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(plan))
    except (Failure, KeyError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
