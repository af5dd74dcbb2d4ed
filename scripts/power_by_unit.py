#!/usr/bin/env python3
"""Workload power by unit and kind of cell"""

import argparse
import collections
import re
import sys

KINDS = ("SRAM macros", "clock tree buffers", "clock gates", "registers", "logic and repair buffers")
UNITS = ("banks", "lanes with a second phase", "lanes with one phase", "matrix", "clock tree", "other")
CLOCK_BUFFERS = ("clkbuf", "clkload", "macro_clock_buffer", "macro_feed_buffer")


def cell_kind(instance, cell):
    if "fakeram" in cell:
        return "SRAM macros"
    if instance.startswith(CLOCK_BUFFERS):
        return "clock tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    return "logic and repair buffers"


def unit_of(name, kind, lanes):
    lane = re.match(r"g_lane\[(\d+)\]", name)
    if lane:
        # Below nine lanes, every lane but the last takes a coefficient in each of the two phases
        if lanes < 9 and int(lane.group(1)) < lanes - 1:
            return "lanes with a second phase"
        return "lanes with one phase"
    if name.startswith("u_matrix"):
        return "matrix"
    if name.startswith("g_bank"):
        return "banks"
    if kind == "clock tree buffers":
        return "clock tree"
    return "other"


def read_power(folder, lanes):
    kinds = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(float)
    path = f"{folder}/power/instances.tsv"
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_by_unit: unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_by_unit: {path}:{number}: {len(fields)} fields, expected {len(header)}")
            instance, cell, total = fields[0], fields[1], float(fields[-1])
            if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            kind = cell_kind(instance, cell)
            kinds[kind][0] += 1
            kinds[kind][1] += total
            if kind != "SRAM macros":
                units[unit_of(instance, kind, lanes)] += total
    return kinds, units


def read_activity(folder, lanes):
    rates = collections.defaultdict(lambda: [0, 0.0])
    path = f"{folder}/activity/activity.tcl"
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as script:
        for number, line in enumerate(script, 1):
            # The table of pin activities ends where the script that applies it begins
            if line.startswith("foreach"):
                break
            match = pattern.match(line)
            if not match:
                sys.exit(f"power_by_unit: {path}:{number}: unparsed line")
            name = match.group(1).replace("\\", "")
            stage = re.match(r"g_lane\[\d+\]\.u_lane\.g_(x|y|z)\b", name)
            unit = unit_of(name, "", lanes)
            key = f"{unit}, {stage.group(1)} interpolators" if stage else unit
            rates[key][0] += 1
            rates[key][1] += float(match.group(2))
    if not rates:
        sys.exit(f"power_by_unit: no pin activity in {path}")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "LANES"),
                        help="a sign-off output folder, its name in the table and its lane count")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="power added for each SRAM macro")
    args = parser.parse_args()

    runs = []
    for name, folder, lanes in args.run:
        print(f"power_by_unit: reading {folder} ({name}, {lanes} lanes)", file=sys.stderr)
        runs.append((name, *read_power(folder, int(lanes)), read_activity(folder, int(lanes))))

    # Power by kind of cell, with the macros' added estimate shown apart
    print("kind".ljust(34) + "".join(f"{name:>22}" for name, *_ in runs))
    for kind in KINDS:
        row = "".join(f"{runs_kinds[kind][0]:>8} {runs_kinds[kind][1] * 1e3:>9.2f} mW "
                      for _, runs_kinds, _, _ in runs)
        print(f"{kind:34}{row}")
    row = "".join(f"{'8':>8} {8 * args.macro_mw:>9.2f} mW " for _ in runs)
    print(f"{'SRAM estimate added':34}{row}")
    totals = [sum(value[1] for value in kinds.values()) * 1e3 + 8 * args.macro_mw for _, kinds, _, _ in runs]
    print(f"{'total':34}" + "".join(f"{total:>18.2f} mW " for total in totals))

    # Power by unit, macros left out
    print()
    for unit in UNITS:
        print(f"{unit:34}" + "".join(f"{units[unit] * 1e3:>18.2f} mW " for _, _, units, _ in runs))

    # Mean toggle rate of the lanes' pins
    print()
    keys = sorted(set().union(*(rates.keys() for *_, rates in runs)))
    for key in keys:
        if not key.startswith("lanes"):
            continue
        cells = []
        for *_, rates in runs:
            count, total = rates.get(key, (0, 0.0))
            cells.append(f"{total / count / 1e6:>15.1f} M/s " if count else f"{'-':>20} ")
        print(f"{key:34}" + "".join(cells))


if __name__ == "__main__":
    main()
