#!/usr/bin/env python3
"""Spare flop connections"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SPARE_FLOP = re.compile(r"^spare_(\d+)_flop_(\d+)$")
DRIVER_PINS = ("Y", "QN", "H", "L", "GCLK")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        name = name.strip().lstrip("\\")
        connections = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    return cells, loads


def read_chains(path):
    place = {}
    chain = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                chain = (int(fields[1]), fields[2], int(fields[3]))
                position = 0
                continue
            if chain is None:
                sys.exit(f"spare flops: {path}: flop before any chain line: {line.strip()}")
            position += 1
            place[line.strip().lstrip("\\")] = (chain, position)
    return place


def read_undecided(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            names.update(re.findall(r"spare_\d+_flop_\d+", line))
    return names


def source_of(cells, drivers, net):
    """Follow a net back through buffers to a port or to the first cell that is no buffer."""
    while net in drivers:
        name, master = drivers[net]
        if not master.startswith("BUF"):
            return f"{name} ({master})"
        net = cells[name][1].get("A", "")
    return f"port {net}"


def scan_only_endpoints(cells, loads, drivers, net, outputs):
    """Follow a net forward through buffers, and list every endpoint that is no scan output or scan input of a flop
    whose scan enable comes from scan_en."""
    others = []
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs and not net.startswith("scan_out"):
            others.append(f"port {net}")
        for cell, pin in loads.get(net, []):
            master, connections = cells[cell]
            if pin in DRIVER_PINS:
                continue
            if master.startswith(("BUF", "HB")) and pin == "A":
                nets.append(connections.get("Y", ""))
            elif not (master.startswith("SDF") and pin == "SI"):
                others.append(f"{cell}/{pin} ({master})")
            elif source_of(cells, drivers, connections.get("SE", "")) != "port scan_en":
                others.append(f"{cell}/SI, whose SE is not from scan_en")
    return others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--points", required=True, help="the equivalence check's list of points not proved")
    parser.add_argument("--used", action="append", default=[],
                        help="a spare flop that a change has put to use, which must be proved, not undecided")
    args = parser.parse_args()

    print(f"spare flops: reading {args.netlist}")
    cells, loads = read_netlist(args.netlist)
    with open(args.netlist) as stream:
        outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)", stream.read(), re.M))
    place = read_chains(args.chains)
    undecided = read_undecided(args.points)
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin in DRIVER_PINS:
            if pin in connections:
                drivers[connections[pin]] = (name, master)

    flops = sorted((name for name in cells if SPARE_FLOP.match(name)),
                   key=lambda name: tuple(int(part) for part in SPARE_FLOP.match(name).groups()))
    if not flops:
        sys.exit("spare flops: FAIL no spare flop in the netlist")
    unknown = undecided - set(flops)
    if unknown:
        sys.exit(f"spare flops: FAIL undecided points that are no spare flop of the netlist: {sorted(unknown)}")

    rows = []
    for name in flops:
        master, connections = cells[name]
        clock = connections.get("CLK", "")
        tie_cell, tie_master = drivers.get(connections.get("D", ""), ("", ""))
        si_cell, _ = drivers.get(connections.get("SI", ""), ("", ""))
        qn_loads = [f"{cell}/{pin}" for cell, pin in loads.get(connections.get("QN", ""), []) if cell != name]
        feeds_design = any(not SPARE_FLOP.match(load.split("/")[0]) for load in qn_loads)
        (chain, chain_clock, length), position = place.get(name, ((None, "", 0), 0))
        rows.append(dict(name=name, clock=clock, clock_source=source_of(cells, drivers, clock),
                         se_source=source_of(cells, drivers, connections.get("SE", "")), tie=f"{tie_cell} ({tie_master})", se=connections.get("SE", ""),
                         si=si_cell, qn=" ".join(qn_loads), chain=chain, chain_clock=chain_clock,
                         position=position, length=length, compared=feeds_design,
                         verdict="undecided" if name in undecided else ("proved" if feeds_design else "no point")))

    control = [row for row in rows if row["chain_clock"] == "ctl_clk"]
    print(f"spare flops: {len(rows)} in the netlist, {len(control)} on ctl_clk chains, "
          f"{sum(row['compared'] for row in control)} of them feed a design flop's scan input, "
          f"{len(undecided)} undecided")
    # A spare whose QN reaches only another spare's SI folds into a constant in functional mode, so it is no point
    header = ("flop", "clock net", "D from", "SE net", "SI from", "QN to", "chain", "place", "equivalence")
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    for row in control:
        print(f"| {row['name']} | {row['clock']} | {row['tie']} | {row['se']} | {row['si']} | {row['qn']} | "
              f"{row['chain']} | {row['position']} of {row['length']} | {row['verdict']} |")

    errors = 0
    used = set(args.used)
    missing = used - set(flops)
    if missing:
        print(f"spare flops: ERROR used spare flops not in the netlist: {sorted(missing)}")
        errors += 1
    for row in rows:
        if row["name"] in used:
            if row["name"] in undecided:
                print(f"spare flops: ERROR {row['name']} is in use and its next state is undecided")
                errors += 1
            continue
        if not row["tie"].startswith(f"spare_{SPARE_FLOP.match(row['name']).group(1)}_tie"):
            print(f"spare flops: ERROR {row['name']} D is not its own cluster's tie cell: {row['tie']}")
            errors += 1
        if row["chain"] is None:
            print(f"spare flops: ERROR {row['name']} is on no scan chain")
            errors += 1
        if row["se_source"] != "port scan_en":
            print(f"spare flops: ERROR {row['name']} SE comes from {row['se_source']}, not from scan_en")
            errors += 1
        expected = "u_clock_div.u_gate.u_icg (ICGx1_ASAP7_75t_L)" if row["chain_clock"] == "ctl_clk" else "port clk"
        if row["clock_source"] != expected:
            print(f"spare flops: ERROR {row['name']} on a {row['chain_clock']} chain takes its clock from "
                  f"{row['clock_source']}, not from {expected}")
            errors += 1
    # An undecided flop must reach nothing but scan inputs and scan outputs, through buffers alone, so that with
    # scan_en at 0 its state reaches no output and no other register's next state
    for name in sorted(undecided):
        master, connections = cells[name]
        others = scan_only_endpoints(cells, loads, drivers, connections.get("QN", ""), outputs)
        if others:
            print(f"spare flops: ERROR {name} is undecided and its QN reaches {', '.join(others[:4])}"
                  f"{' and more' if len(others) > 4 else ''}")
            errors += 1
    undecided_rows = [row for row in control if row["verdict"] == "undecided"]
    if any(row["chain_clock"] != "ctl_clk" for row in rows if row["name"] in undecided):
        print("spare flops: note: an undecided spare flop is on a clk chain")
    print(f"spare flops: clock nets of the undecided: {sorted({row['clock'] for row in undecided_rows})}")
    print(f"spare flops: clock nets of the proved: "
          f"{sorted({row['clock'] for row in control if row['verdict'] == 'proved'})}")
    print(f"spare flops: SE nets of the undecided: {sorted({row['se'] for row in undecided_rows})}")
    print(f"spare flops: SE nets of the proved: "
          f"{sorted({row['se'] for row in control if row['verdict'] == 'proved'})}")
    if errors:
        print(f"spare flops: FAIL {errors} connection errors")
        return 1
    print(f"spare flops: clock sources {sorted({row['clock_source'] for row in rows})}, "
          f"scan enable sources {sorted({row['se_source'] for row in rows})}")
    print(f"spare flops: PASS all {len(rows) - len(used)} unused spare flops take their own cluster's tie cell, "
          "their chain's clock and scan_en through buffers alone, and sit on a chain")
    print(f"spare flops: PASS the {len(undecided)} undecided spare flops reach only scan inputs and scan outputs, so "
          "with scan_en at 0 none reaches an output or another register's next state")
    if used:
        print(f"spare flops: PASS the {len(used)} spare flops in use ({', '.join(sorted(used))}) are not undecided")
    return 0


if __name__ == "__main__":
    sys.exit(main())
