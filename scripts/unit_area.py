#!/usr/bin/env python3
"""Cells and cell area of each unit in a flat netlist.

Registers and kit cells keep their unit's instance name through synthesis,
but the logic between them does not. Each unnamed cell is given to the unit
of the nearest named cell that it drives, searching backwards from the named
cells' inputs, so a unit is counted with the logic that feeds its registers.
"""

import argparse
import collections
import gzip
import re
import sys

UNITS = [
    ("u_coarse_delay", "Coarse delay"),
    ("u_coarse", "Coarse-code units (4)"),
    ("u_fir", "FIR (4 phases)"),
    ("u_coef_bank", "Coefficient bank"),
    ("u_capture", "Capture"),
    ("u_lms", "LMS engine"),
    ("u_lane_", "Lane outputs (4)"),
    ("u_ahb_slave", "AHB front end and bridge"),
    ("u_bridge", "AHB front end and bridge"),
    ("u_regs", "Register file"),
    ("u_clk_", "Wrappers (clock muxes, synchronizers)"),
    ("u_rst_sync", "Wrappers (clock muxes, synchronizers)"),
    ("u_table", "Wrappers (macro pins)"),
    ("u_cap_", "Wrappers (macro pins)"),
    ("eco1_npos", "Coarse-code units (4)"),
    ("eco1_sat_d_r", "Register file"),
    ("eco1_sat_d_", "Coarse-code units (4)"),
    ("eco1_", "Register file"),
]
# Cells that the layout adds and that serve no single unit
LAYOUT = [
    ("clkbuf", "Clock trees (layout)"),
    ("core_clk_buffer", "Clock trees (layout)"),
    ("hclk_buffer", "Clock trees (layout)"),
    ("scan_en_", "Scan enable tree and lockup latches (layout)"),
    ("scan_lockup", "Scan enable tree and lockup latches (layout)"),
    ("lane_", "Lane outputs (4)"),
]
# Cells that the layout adds to a unit's logic, which join the unit of the
# register they feed
UNNAMED = ("_", "rebuffer", "hold", "remap", "input", "output", "load_slew", "split", "wire", "place")
UNDRIVEN = "Ports only (no register behind)"


def fail(text):
    print(f"FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_liberty(paths):
    """Area and output pins of every cell in the given Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if not area:
                fail(f"no area for cell {name} in {path}")
            outputs = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
                if pin.group(3) == "output":
                    outputs.add(pin.group(1))
            cells[name] = (float(area.group(1)), outputs)
    return cells


def read_netlist(path):
    """Instances as (name, cell, {pin: net}) of a flat Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S))
        instances.append((name.lstrip("\\"), cell, pins))
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def unit_of(name):
    for prefix, unit in UNITS + LAYOUT:
        if name.startswith(prefix):
            return unit
    return None


def named(name):
    return not name.startswith(UNNAMED)


def entry_is_cells(unit):
    return unit != "macros"


def read_power(path):
    """Total power in W of each instance, from the sign-off power report's instance table."""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            fail(f"{path} is not an instance power table")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])
    if not power:
        fail(f"no instances in {path}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--power", help="instance power table of the netlist, which adds a column in mW")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    power = read_power(args.power) if args.power else None

    drivers = {}
    for index, (name, cell, pins) in enumerate(instances):
        if cell not in library:
            fail(f"cell {cell} of {name} is in no Liberty file")
        for pin, net in pins.items():
            if pin in library[cell][1] and net:
                drivers[net] = index

    # Nearest named sink, breadth first from every named cell at once
    owner = [None] * len(instances)
    queue = collections.deque()
    for index, (name, cell, pins) in enumerate(instances):
        if named(name):
            owner[index] = unit_of(name) or f"Other ({name.split('.')[0]})"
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

    totals = collections.OrderedDict()
    for prefix, unit in UNITS:
        totals.setdefault(unit, [0, 0.0, 0, 0.0])
    macros = [0, 0.0, 0, 0.0]
    missing = []
    for index, (name, cell, pins) in enumerate(instances):
        area, outputs = library[cell]
        if cell.startswith("fakeram"):
            entry = macros
        else:
            entry = totals.setdefault(owner[index] or UNDRIVEN, [0, 0.0, 0, 0.0])
        entry[0] += 1
        entry[1] += area
        if re.match(r"(SDF|DFF|DHL|DLL)", cell):
            entry[2] += 1
        if power is not None:
            if name not in power:
                missing.append(name)
            else:
                entry[3] += power[name] * 1e3
    if missing:
        fail(f"{len(missing)} instances have no power, {missing[0]} the first")

    cells = sum(entry[0] for entry in totals.values())
    area = sum(entry[1] for entry in totals.values())
    milliwatts = sum(entry[3] for entry in totals.values())
    lines = [f"Units of {args.netlist}" + (f", power from {args.power}" if power else ""), ""]
    heading = f"{'unit':46} {'cells':>8} {'flops':>7} {'area um2':>10} {'share':>7}"
    lines.append(heading + (f" {'power mW':>9}" if power else ""))
    for unit, (count, unit_area, flops, unit_power) in list(totals.items()) + [("macros", macros)]:
        share = f"{100 * unit_area / area:6.1f}%" if entry_is_cells(unit) else ""
        line = f"{unit:46} {count:8d} {flops:7d} {unit_area:10.1f} {share:>7}"
        lines.append(line + (f" {unit_power:9.2f}" if power else ""))
    total = f"{'standard cells':46} {cells:8d} {'':7} {area:10.1f} {'':7}"
    lines.append(total + (f" {milliwatts:9.2f}" if power else ""))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
