#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from each scan_out back to its scan_in."""

import argparse
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        ports[name] = (direction, int(high) + 1 if high else 1)
    drivers = {}
    cells = {}
    for target, source in ASSIGN.findall(text):
        drivers[target.strip()] = ("assign", source.strip())
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        name = name.strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return ports, cells, drivers


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_lockup(cell):
    return cell.startswith("DLL") or cell.startswith("DHL")


def trace(chain, cells, drivers):
    """Elements from scan_in to scan_out, and the number of inversions on the way."""
    net = f"scan_out[{chain}]"
    elements = []
    inversions = 0
    seen = set()
    while not net.startswith("scan_in["):
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        if net in seen:
            raise ValueError(f"chain {chain}: loop through net {net}")
        seen.add(net)
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        cell, pins = cells[name]
        if is_scan_flop(cell):
            elements.append(("flop", name))
            inversions += 1
            net = pins.get("SI")
        elif is_lockup(cell):
            elements.append(("lockup", name))
            net = pins.get("D")
        elif re.match(r"(BUF|HB\d)", cell):
            net = pins.get("A")
        elif re.match(r"(INV|CKINV)", cell):
            inversions += 1
            net = pins.get("A")
        else:
            raise ValueError(f"chain {chain}: {net} is driven by {cell} {name}, which is not a scan element")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no scan input connected")
    elements.reverse()
    return elements, inversions % 2, net


def read_order(path):
    order = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0].isdigit():
                order.setdefault(int(fields[0]), []).append((fields[2], fields[3]))
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16, help="expected number of chains")
    parser.add_argument("--report", required=True, help="table of chains")
    parser.add_argument("--order", help="write every element of every chain in shift order")
    parser.add_argument("--expect", help="order file that the netlist's chains must match")
    parser.add_argument("--bench", help="write chain, length and inversion for the shift testbench")
    args = parser.parse_args()

    ports, cells, drivers = read_netlist(args.netlist)
    failures = []

    # Chain count from the ports
    widths = {name: ports.get(name, ("", 0))[1] for name in ("scan_in", "scan_out")}
    if widths["scan_in"] != args.chains or widths["scan_out"] != args.chains:
        failures.append(f"scan_in has {widths['scan_in']} and scan_out {widths['scan_out']} bits, not {args.chains}")
    chain_count = min(widths.values())

    chains = []
    for chain in range(chain_count):
        try:
            elements, inverted, source = trace(chain, cells, drivers)
            if source != f"scan_in[{chain}]":
                failures.append(f"chain {chain} runs from {source} to scan_out[{chain}]")
        except ValueError as error:
            failures.append(str(error))
            elements, inverted = [], 0
        chains.append((elements, inverted))

    # Every scan flop on exactly one chain
    flops = {name for name, (cell, _) in cells.items() if is_scan_flop(cell)}
    on_chains = [name for elements, _ in chains for kind, name in elements if kind == "flop"]
    repeated = sorted(name for name, count in Counter(on_chains).items() if count > 1)
    missing = sorted(flops - set(on_chains))
    if repeated:
        failures.append(f"{len(repeated)} flops on more than one chain, first {repeated[0]}")
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    # Balance within one flop
    lengths = [sum(1 for kind, _ in elements if kind == "flop") for elements, _ in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within one")

    # No chain ends on a synchronizer's first stage
    for chain, (elements, _) in enumerate(chains):
        if elements and re.search(r"sync.*first_stage", elements[-1][1]):
            failures.append(f"chain {chain} ends on synchronizer stage {elements[-1][1]}")

    # Order against the record of the stitch
    if args.expect:
        expected = read_order(args.expect)
        if sorted(expected) != list(range(chain_count)):
            failures.append(f"{args.expect} holds {len(expected)} chains")
        for chain, (elements, _) in enumerate(chains):
            want = expected.get(chain, [])
            if elements == want:
                continue
            for position, (got, wanted) in enumerate(zip(elements, want)):
                if got != wanted:
                    failures.append(f"chain {chain} position {position}: {got[1]} where {args.expect} has {wanted[1]}")
                    break
            else:
                failures.append(f"chain {chain} holds {len(elements)} elements, {args.expect} {len(want)}")

    with open(args.report, "w") as report:
        report.write(f"{'chain':>5} {'length':>6} {'lockups':>7} {'inverted':>8}  first / last flop\n")
        for chain, (elements, inverted) in enumerate(chains):
            names = [name for kind, name in elements if kind == "flop"] or ["-"]
            lockups = sum(1 for kind, _ in elements if kind == "lockup")
            report.write(f"{chain:>5} {lengths[chain]:>6} {lockups:>7} {inverted:>8}  {names[0]} / {names[-1]}\n")
        report.write(f"{len(on_chains)} of {len(flops)} scan flops on {chain_count} chains\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        if not failures:
            report.write("PASS\n")

    if args.order:
        with open(args.order, "w") as order:
            for chain, (elements, _) in enumerate(chains):
                for position, (kind, name) in enumerate(elements):
                    order.write(f"{chain} {position} {kind} {name}\n")

    if args.bench:
        with open(args.bench, "w") as bench:
            for chain, (elements, inverted) in enumerate(chains):
                bench.write(f"{chain} {lengths[chain]} {inverted}\n")

    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
