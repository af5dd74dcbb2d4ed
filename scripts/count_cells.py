#!/usr/bin/env python3
"""Cell counts by unit"""

import argparse
import re
import sys
from collections import Counter, defaultdict

MACROS = ("fakeram_256x128",)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
SLVT = re.compile(r"_SL$")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam"}


class NetlistError(Exception):
    pass


def read_statements(path, top):
    """Yield the statements of module top, comments and attributes removed."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}") from error
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise NetlistError(f"{path} holds no module")
    bodies = [body for name, body in modules if name == top]
    if len(bodies) != 1:
        raise NetlistError(f"{path} holds {len(bodies)} modules named {top}")
    others = sorted(name for name, _ in modules if name != top)
    if others:
        raise NetlistError(f"{path} is not flat: it also holds {', '.join(others[:5])}")
    body = bodies[0]
    header_end = body.find(";")
    if header_end < 0:
        raise NetlistError(f"module {top} has no port list")
    statements = body[header_end + 1:].split(";")
    if statements[-1].strip():
        raise NetlistError(f"module {top} ends in an unfinished statement")
    return [statement.strip() for statement in statements[:-1] if statement.strip()]


def parse_instance(statement):
    """Return (cell, instance) of an instance statement, or None for a declaration."""
    match = re.match(r"([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\((.*)\)$",
                     statement, flags=re.S)
    first = statement.split(None, 1)[0]
    if first in KEYWORDS:
        return None
    if not match:
        raise NetlistError(f"statement not understood: {statement[:120]}")
    return match.group(1), match.group(3).replace("\\", "")


def unit_of(instance):
    """The top-level instance that holds a cell: generate scopes are joined to the instance below them."""
    parts = instance.split(".")
    if len(parts) == 1:
        return "(top)"
    unit = []
    for part in parts[:-1]:
        unit.append(part)
        if not part.startswith("g_"):
            return ".".join(unit)
    return "(top)"


def classify(cell):
    if BUFFER.match(cell):
        return "buffers"
    if FLOP.match(cell):
        return "flops"
    if LATCH.match(cell):
        return "latches"
    if CLOCK_GATE.match(cell):
        return "clock_gates"
    return "logic"


def count(path, top):
    print(f"reading {path}", flush=True)
    statements = read_statements(path, top)
    units = defaultdict(Counter)
    macros = Counter()
    physical = Counter()
    unknown = Counter()
    for statement in statements:
        parsed = parse_instance(statement)
        if parsed is None:
            continue
        cell, instance = parsed
        if cell in MACROS:
            macros[unit_of(instance)] += 1
            continue
        if not STANDARD.search(cell):
            unknown[cell] += 1
            continue
        if PHYSICAL.match(cell):
            physical[cell] += 1
            continue
        counts = units[unit_of(instance)]
        counts["cells"] += 1
        counts[classify(cell)] += 1
        if SLVT.search(cell):
            counts["slvt"] += 1
    if unknown:
        names = ", ".join(f"{name} ({number})" for name, number in unknown.most_common(5))
        raise NetlistError(f"cells of no known library: {names}")
    if not units:
        raise NetlistError(f"module {top} holds no standard cell")
    return units, macros, physical


def unit_key(name):
    """Sort units by name, with array indexes in numeric order and the top level last."""
    if name == "(top)":
        return (1, [])
    return (0, [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", name)])


def print_table(units, macros, physical):
    columns = ["cells", "buffers", "flops", "latches", "clock_gates", "logic", "slvt"]
    print(f"{'unit':<24}" + "".join(f"{column:>12}" for column in columns) + f"{'macros':>8}")
    total = Counter()
    for name in sorted(set(units) | set(macros), key=unit_key):
        counts = units.get(name, Counter())
        total.update(counts)
        print(f"{name:<24}" + "".join(f"{counts[column]:>12}" for column in columns) + f"{macros[name]:>8}")
    print(f"{'total':<24}" + "".join(f"{total[column]:>12}" for column in columns)
          + f"{sum(macros.values()):>8}")
    if physical:
        print("physical cells, not counted above: "
              + ", ".join(f"{name} {number}" for name, number in sorted(physical.items())))
    return total


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ccm")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    try:
        units, macros, physical = count(args.netlist, args.top)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 2
    total = print_table(units, macros, physical)

    # Judge the SLVT share
    share = 100.0 * total["slvt"] / total["cells"]
    print(f"SLVT share {share:.1f}% of {total['cells']} standard cells (limit {args.max_slvt_pct:g}%)")
    if share > args.max_slvt_pct:
        print("FAIL: SLVT share over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
