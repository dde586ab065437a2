#!/usr/bin/env python3
"""Compare the size and the pins of two LEF views of dcal."""

import argparse
import re
import sys


def read_view(path):
    size = None
    pins = {}
    name = None
    layer = None
    macros = 0
    for line in open(path):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "SIZE" and name is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": None, "shapes": []}
        elif name is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                layer = None
            elif words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif words[0] == "USE":
                pins[name]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pins[name]["shapes"].append((layer, *words[1:5]))
    if macros != 1 or size is None or not pins:
        raise ValueError(f"{path}: expected one macro with a size and pins, read {macros} macros and {len(pins)} pins")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("view")
    parser.add_argument("--names-only", action="store_true",
                        help="compare names, directions, uses and layers, not positions, for a new outline")
    parser.add_argument("--size", nargs=2, metavar=("WIDTH", "HEIGHT"), help="size the view must have, in um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        reference_size, reference_pins = read_view(args.reference)
        size, pins = read_view(args.view)
    except (OSError, ValueError) as error:
        lines.append(f"FAIL {error}")
    else:
        expected = tuple(args.size) if args.size else reference_size
        if tuple(float(value) for value in size) != tuple(float(value) for value in expected):
            lines.append(f"FAIL size {size[0]} x {size[1]} um, expected {expected[0]} x {expected[1]} um")
        for name in sorted(set(reference_pins) | set(pins)):
            if name not in pins:
                lines.append(f"FAIL pin {name} is missing")
            elif name not in reference_pins:
                lines.append(f"FAIL pin {name} is not in the reference")
            elif args.names_only:
                ours = (pins[name]["direction"], pins[name]["use"], sorted({shape[0] for shape in pins[name]["shapes"]}))
                theirs = (reference_pins[name]["direction"], reference_pins[name]["use"],
                          sorted({shape[0] for shape in reference_pins[name]["shapes"]}))
                if ours != theirs:
                    lines.append(f"FAIL pin {name} differs: {ours} against {theirs}")
            elif pins[name] != reference_pins[name]:
                lines.append(f"FAIL pin {name} differs: {pins[name]} against {reference_pins[name]}")
        if not lines:
            kept = "directions, uses and layers" if args.names_only else "directions, uses, layers and shapes"
            lines.append(f"PASS size {size[0]} x {size[1]} um and {len(pins)} pins equal to the reference's, "
                         f"with their {kept}")

    with open(args.report, "w") as report:
        report.write(f"LEF pins of {args.view} against {args.reference}\n")
        report.write("\n".join(lines) + "\n")
    print(lines[-1] if len(lines) == 1 else f"FAIL {len(lines)} differences, see {args.report}")
    return 0 if lines[0].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
