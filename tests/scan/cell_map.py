#!/usr/bin/env python3
"""Cell map for gate-level simulation"""

import argparse
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Sequential outputs get a clock-to-output delay, so that a flop on a gated clock, which
# rises a delta later in a zero-delay run, still samples the data from before the edge.
DELAYED_PINS = {"QN", "Q"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def read_models(paths):
    """Return the pins of every RVT model, as (name, direction) in header order."""
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for match in MODULE.finditer(text):
            name = match.group(1)
            order = [pin.strip() for pin in match.group(2).split(",") if pin.strip()]
            body = text[match.end():text.index("endmodule", match.end())]
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            missing = [pin for pin in order if pin not in directions]
            if missing:
                sys.exit(f"cell_map: {name} in {path} has pins without a direction: {missing}")
            models[name] = [(pin, directions[pin]) for pin in order]
    return models


def read_cells(paths):
    """Return the module names that the netlists instantiate."""
    cells = set()
    for path in paths:
        for match in INSTANCE.finditer(Path(path).read_text()):
            if match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    return cells


def wrapper(name, base, pins, delay):
    lines = [f"module {name} ({', '.join(pin for pin, _ in pins)});"]
    for pin, direction in pins:
        lines.append(f"  {direction} {pin};")
    delayed = [pin for pin, direction in pins
               if direction == "output" and pin in DELAYED_PINS and SEQUENTIAL.match(name)]
    for pin in delayed:
        lines.append(f"  wire {pin}_cell;")
    connections = [f".{pin}({pin}_cell)" if pin in delayed else f".{pin}({pin})" for pin, _ in pins]
    lines.append(f"  {base} u_cell ({', '.join(connections)});")
    for pin in delayed:
        lines.append(f"  assign #{delay} {pin} = {pin}_cell;")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist")
    parser.add_argument("--models", nargs="+", required=True, help="RVT cell model files")
    parser.add_argument("--macros", nargs="*", default=[], help="modules taken from other models")
    parser.add_argument("--delay", default="0.02", help="clock-to-output delay in ns")
    parser.add_argument("--out", required=True, help="wrapper file to write")
    args = parser.parse_args()

    models = read_models(args.models)
    cells = read_cells(args.netlist)

    # Map each LVT and SLVT cell to its RVT model
    # The platform has simulation models of the RVT cells only, and the three flavours share
    # their function and pins.
    wrappers = []
    unknown = []
    for name in sorted(cells):
        match = FLAVOUR.match(name)
        if PHYSICAL.match(name):
            wrappers.append(f"module {name};\nendmodule")
        elif match:
            base = f"{match.group(1)}_ASAP7_75t_R"
            if base not in models:
                unknown.append(name)
                continue
            wrappers.append(wrapper(name, base, models[base], args.delay))
        elif name not in models and name not in args.macros:
            unknown.append(name)

    if unknown:
        sys.exit(f"cell_map: no model for {len(unknown)} cells: {' '.join(unknown)}")
    if not wrappers:
        sys.exit("cell_map: no LVT or SLVT cell found in the netlist")

    # Write the wrappers
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    header = "// Cell map to the RVT models\n\n`timescale 1ns/1ps\n\n"
    out.write_text(header + "\n\n".join(wrappers) + "\n")
    print(f"cell_map: {len(wrappers)} cells mapped to their RVT models in {out}")


if __name__ == "__main__":
    main()
