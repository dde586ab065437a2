#!/usr/bin/env python3
"""Placed design and layout settings against the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Targets from the specification's floorplan and scan sections
ASPECT = 1.5
WEST_STRIP_UM = 16.0
CHANNEL_UM = 14.0
START_UTILIZATION = 53.0
MAX_PLACED_UTILIZATION = 65.0
CHAIN_COUNT = 16
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_TOP = ("M8", "M9")
MIRRORS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
PINS_WEST = {"R0", "MX"}

EDGES = [
    ("west", r"smp_data|smp_valid"),
    ("west", r"obs_data|obs_valid"),
    ("west", r"hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hrdata|hreadyout|hresp"),
    ("east", r"c0_data|c1_data|f0_data|f1_data|dac_ck"),
    ("north", r"core_clk|core_rst_n|scan_clk|scan_mode|scan_en|scan_in"),
    ("south", r"scan_out"),
]


def read_config(path):
    values = {}
    for line in open(path):
        included = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
        if included:
            values.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_masters(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(), "routed_layers": set()}
    section = None
    body = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        if section == "COMPONENTS":
            master = statement.split()[2]
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            place = (match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
            design["components"][name] = (master, place)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", statement)
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            design["pins"][name] = (
                layer.group(1) if layer else None,
                (float(match.group(2)), float(match.group(3))) if match else None,
                use.group(1) if use else "SIGNAL",
            )
        elif section == "NETS":
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
                design["routed_layers"].add(layer)
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
                design["special_layers"].add(layer)


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, ok, text):
        self.lines.append(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failed += 1

    def note(self, text):
        self.lines.append("NOTE " + text)


def outline_and_utilization(design, sizes, config, outline, report):
    dbu = design["dbu"]
    x0, y0, x1, y1 = [value / dbu for value in design["die"]]
    width, height = x1 - x0, y1 - y0
    aspect = float(config.get("DCAL_ASPECT", ASPECT))
    shape = {1.5: "3:2", 2.0: "2:1"}.get(aspect, f"{aspect:g}:1")
    report.check(abs(width / height - aspect) < 0.005,
                 f"die {width:.2f} x {height:.2f} um is {shape} with west and east short")
    if "DIE_AREA" in config:
        given = [float(value) for value in config["DIE_AREA"].split()]
        report.check(len(given) == 4 and all(abs(a - b) < 1e-3 for a, b in zip(given, (x0, y0, x1, y1))),
                     f"die is the settings' DIE_AREA {config['DIE_AREA']}")

    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / dbu
    core = (
        min(row[0] for row in rows) / dbu,
        min(row[1] for row in rows) / dbu,
        max(row[0] + row[2] * row[3] for row in rows) / dbu,
        max(row[1] for row in rows) / dbu + row_height,
    )
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    used = 0.0
    for master, _ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        used += w * h
    utilization = 100.0 * used / core_area
    report.check(utilization <= MAX_PLACED_UTILIZATION,
                 f"placed utilization {utilization:.1f}% (cells, taps and macros over the core) is at most {MAX_PLACED_UTILIZATION:.0f}%")

    if outline:
        values = read_config(outline)
        if "DCAL_SYNTH_CELL_AREA" in values:
            start = 100.0 * (float(values["DCAL_SYNTH_CELL_AREA"]) + float(values["DCAL_SYNTH_MACRO_AREA"])) / core_area
            report.check(abs(start - START_UTILIZATION) <= 1.0,
                         f"starting utilization {start:.1f}% of the synthesized netlist is {START_UTILIZATION:.0f}% within 1%")
    return core


def macros(design, sizes, config, core, report):
    dbu = design["dbu"]
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    placed = []
    for name, (master, place) in sorted(design["components"].items()):
        if master not in sizes or not master.startswith("fakeram"):
            continue
        if place is None:
            report.check(False, f"macro {name} is placed")
            continue
        status, x, y, orient = place
        w, h = sizes[master]
        box = (x / dbu, y / dbu, x / dbu + w, y / dbu + h)
        orientation = MIRRORS.get(orient, orient)
        report.check(status == "FIXED", f"macro {name} is fixed")
        report.check(orient in MIRRORS, f"macro {name} is {orientation}, one of R0, MY, MX, R180")
        report.check(box[0] >= core[0] + WEST_STRIP_UM - 1e-3,
                     f"macro {name} stays out of the {WEST_STRIP_UM:.0f} um west strip")
        placed.append((name, box, orientation))
    report.check(len(placed) == 8, f"{len(placed)} macros, 8 expected")

    tables = [entry for entry in placed if "u_table" in entry[0]]
    captures = [entry for entry in placed if "u_cap_" in entry[0]]
    capture_top = max((entry[1][3] for entry in captures), default=core[1])
    report.check(bool(tables) and all(abs(entry[1][3] - core[3]) < 0.3 for entry in tables),
                 "table row stands against the north edge of the core")
    report.check(bool(captures) and all(abs(entry[1][1] - core[1]) < 0.3 for entry in captures),
                 "capture row stands against the south edge of the core")
    obs = [entry[1][0] for entry in captures if "u_cap_obs" in entry[0]]
    ref = [entry[1][0] for entry in captures if "u_cap_ref" in entry[0]]
    report.check(bool(obs) and bool(ref) and max(obs) < min(ref), "observation captures lie west of the residual captures")
    if config.get("DCAL_FLOORPLAN") == "staggered":
        capture_west = min((entry[1][0] for entry in captures), default=core[2])
        capture_east = max((entry[1][2] for entry in captures), default=core[2])
        table_west = min((entry[1][0] for entry in tables), default=core[0])
        report.check(capture_west < core[0] + WEST_STRIP_UM + 1.0,
                     f"capture row starts at the west strip ({capture_west:.2f} um)")
        report.check(table_west >= capture_east,
                     f"table row starts at {table_west:.2f} um, east of the capture row's end at {capture_east:.2f} um,"
                     " so the rows do not overlap in x")

    # Each macro faces a partner across a channel
    for row in (tables, captures):
        row = sorted(row, key=lambda entry: entry[1][0])
        for index, (name, box, orientation) in enumerate(row):
            if orientation in PINS_WEST:
                partner = row[index - 1] if index > 0 else None
                gap = box[0] - partner[1][2] if partner else None
                facing = partner is not None and partner[2] not in PINS_WEST
            else:
                partner = row[index + 1] if index + 1 < len(row) else None
                gap = partner[1][0] - box[2] if partner else None
                facing = partner is not None and partner[2] in PINS_WEST
            ok = facing and gap is not None and gap >= CHANNEL_UM - 1e-3
            text = f"macro {name} faces {partner[0] if partner else 'nothing'} across {gap if gap is not None else 0:.2f} um"
            report.check(ok, text + f", at least {CHANNEL_UM:.0f} um")

    # Keep-outs: no cell inside a macro or its halo
    intruders = 0
    for name, (master, place) in design["components"].items():
        if place is None or master.startswith("fakeram") or master not in sizes:
            continue
        w, h = sizes[master]
        x, y = place[1] / dbu, place[2] / dbu
        for _, box, _ in placed:
            if x < box[2] + halo_x and x + w > box[0] - halo_x and y < box[3] + halo_y and y + h > box[1] - halo_y:
                intruders += 1
                break
    report.check(intruders == 0, f"{intruders} cells inside a macro or its halo of {halo_x} x {halo_y} um")
    return capture_top


def pins(design, config, core, capture_top, report):
    dbu = design["dbu"]
    x0, y0, x1, y1 = [value / dbu for value in design["die"]]
    side_layer = config.get("IO_PLACER_H", "M4")
    end_layer = config.get("IO_PLACER_V", "M5")
    signal = {name: entry for name, entry in design["pins"].items() if entry[2] not in ("POWER", "GROUND")}
    where = {}
    for name, (layer, position, _) in signal.items():
        if position is None:
            report.check(False, f"pin {name} is placed")
            continue
        x, y = position[0] / dbu, position[1] / dbu
        edge = min((abs(x - x0), "west"), (abs(x - x1), "east"), (abs(y - y0), "south"), (abs(y - y1), "north"))[1]
        where[name] = (edge, x, y, layer)

    wrong_side = [name for name, (edge, *_rest) in where.items()
                  if not any(re.fullmatch(rf"({pattern})(\[\d+\])?", name) and edge == side for side, pattern in EDGES)]
    report.check(not wrong_side, f"every pin on its interface's edge{': ' + ' '.join(sorted(wrong_side)[:8]) if wrong_side else ''}")
    wrong_layer = [name for name, (edge, _, _, layer) in where.items()
                   if layer != (side_layer if edge in ("west", "east") else end_layer)]
    report.check(not wrong_layer, f"west and east pins on {side_layer}, north and south pins on {end_layer}"
                 f"{': ' + ' '.join(sorted(wrong_layer)[:8]) if wrong_layer else ''}")

    def span(pattern):
        ys = [entry[2] for name, entry in where.items() if re.fullmatch(rf"({pattern})(\[\d+\])?", name)]
        return (min(ys), max(ys)) if ys else (0.0, 0.0)

    samples, ahb, observation = span(EDGES[0][1]), span(EDGES[2][1]), span(EDGES[1][1])
    report.check(samples[0] > ahb[1] and ahb[0] > observation[1], "west pins run samples, AHB, observation from north to south")
    if config.get("DCAL_FLOORPLAN") == "staggered":
        report.check(observation[1] <= capture_top,
                     f"observation pins end {capture_top - observation[1]:.1f} um below the capture row's top, beside it")
    else:
        report.check(capture_top <= observation[0] <= capture_top + 5.0,
                     f"observation pins start {observation[0] - capture_top:.1f} um north of the capture row")

    lanes = []
    for index, bus in enumerate(("c0_data", "c1_data", "f0_data", "f1_data")):
        low, high = span(bus)
        clock = where.get(f"dac_ck[{index}]")
        middle = clock is not None and abs(clock[2] - (low + high) / 2) <= 1.0
        report.check(middle, f"dac_ck[{index}] in the middle of {bus}")
        lanes.append((low, high))
    report.check(all(lanes[i][0] > lanes[i + 1][1] for i in range(3)), "east lanes run C0, C1, F0, F1 from north to south")

    clock = where.get("core_clk")
    report.check(clock is not None and abs(clock[1] - (x0 + x1) / 2) <= 1.0, "core_clk at the middle of the north edge")


def chains(design, report):
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    def master(inst):
        return components.get(inst, ("",))[0]

    def next_stage(net, seen):
        # Follows buffers and inverters to the next scan input or scan output
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("out", pin))
                continue
            kind = master(inst)
            if kind.startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif kind.startswith("DLL") and pin == "D":
                found.append(("latch", inst))
            elif kind.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A" and inst not in seen:
                seen.add(inst)
                output = net_of.get((inst, "Y"))
                if output:
                    found.extend(next_stage(output, seen))
        return found

    scan_flops = {name for name, (kind, _) in components.items() if kind.startswith("SDF")}
    lengths = []
    reached = set()
    broken = []
    for index in range(CHAIN_COUNT):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        end = None
        steps = 0
        while net and steps <= len(scan_flops) + 8:
            steps += 1
            stages = next_stage(net, set())
            if len(stages) != 1:
                break
            kind, name = stages[0]
            if kind == "out":
                end = name
                break
            if kind == "flop":
                if name in reached:
                    break
                reached.add(name)
                length += 1
                net = net_of.get((name, "QN"))
            else:
                net = net_of.get((name, "Q"))
        if end != f"scan_out[{index}]":
            broken.append(index)
        lengths.append(length)
    report.check(not broken, f"{CHAIN_COUNT} chains from scan_in to scan_out{': broken ' + str(broken) if broken else ''}")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1,
                     f"chains hold {min(lengths)} to {max(lengths)} flops, balanced within one")
    missing = len(scan_flops - reached)
    report.check(missing == 0 and scan_flops, f"{len(reached)} of {len(scan_flops)} scan flops on a chain")


def layers(design, config, report):
    low = config.get("MIN_ROUTING_LAYER", "")
    high = config.get("MAX_ROUTING_LAYER", "")
    report.check(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                 f"signal routing from {low} to {high}, within M1 to M7")
    above = sorted(design["routed_layers"] - set(SIGNAL_LAYERS))
    report.check(not above, f"no signal wire above M7{': ' + ' '.join(above) if above else ''}")
    supply = design["special_layers"]
    report.check(all(layer in supply for layer in SUPPLY_TOP), "supply grid reaches M8 and M9")
    supply_pins = {entry[0] for entry in design["pins"].values() if entry[2] in ("POWER", "GROUND")}
    report.check(supply_pins == {"M9"}, f"supply pins on M9 only ({' '.join(sorted(supply_pins)) or 'none'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")))
    sizes = read_masters(lefs)
    config = read_config(args.config)
    design = read_def(args.def_file)
    report = Report()

    core = outline_and_utilization(design, sizes, config, args.outline if args.outline and os.path.exists(args.outline) else None, report)
    capture_top = macros(design, sizes, config, core, report)
    pins(design, config, core, capture_top, report)
    chains(design, report)
    layers(design, config, report)

    with open(args.report, "w") as out:
        out.write("\n".join(report.lines) + "\n")
    for line in report.lines:
        if line.startswith("FAIL"):
            print(line)
    print(f"{len(report.lines) - report.failed} passed, {report.failed} failed; see {args.report}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
