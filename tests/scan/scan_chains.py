#!/usr/bin/env python3
"""Scan chain table for the shift simulation"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Instances, pins and nets of a flat netlist"""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.assigned = defaultdict(list)
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), plain(match.group(2).strip())
            if cell in KEYWORDS:
                continue
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in PIN.findall(match.group(3)):
                net = net.strip()
                if not net:
                    continue
                self.pins[name][pin] = net
                if pin in ("Y", "QN", "Q", "GCLK", "L", "H") or pin.startswith("rd_out"):
                    self.drivers[net].append(name)
                else:
                    self.loads[net].append((name, pin))
        for target, source in ASSIGN.findall(self.text):
            self.assigned[source.strip()].append(target.strip())
            self.drivers[target.strip()].append("assign")

    def scan_flops(self):
        return sorted(name for name, cell in self.cells.items() if cell.startswith("SDF"))

    def reach(self, net):
        """Follow a net through buffers, inverters and assigns to scan inputs and scan outputs.
        Returns (flop, parity) and (port, parity) lists."""
        flops = []
        ports = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                ports.append((int(port.group(1)), parity))
            for name, pin in self.loads[current]:
                cell = self.cells[name]
                if cell.startswith("SDF") and pin == "SI":
                    flops.append((name, parity))
                elif re.match(r"(BUF|HB)", cell) and pin == "A" and "Y" in self.pins[name]:
                    stack.append((self.pins[name]["Y"], parity))
                # Repair may put a clock inverter (CKINVDC) on a data net, and it inverts as any other
                elif re.match(r"(INV|CKINV)", cell) and pin == "A" and "Y" in self.pins[name]:
                    stack.append((self.pins[name]["Y"], parity ^ 1))
            for target in self.assigned[current]:
                stack.append((target, parity))
        return flops, ports


def trace(netlist, index):
    """Return the flops of one chain from scan_in to scan_out, and its inversion parity."""
    order = []
    net = f"scan_in[{index}]"
    parity = 0
    while True:
        flops, ports = netlist.reach(net)
        if len(flops) + len(ports) != 1:
            found = [name for name, _ in flops] + [f"scan_out[{port}]" for port, _ in ports]
            return order, parity, f"chain {index} forks or ends after {len(order)} flops: {found[:4]}"
        if ports:
            port, step = ports[0]
            if port != index:
                return order, parity, f"chain {index} ends at scan_out[{port}]"
            return order, parity ^ step, None
        name, step = flops[0]
        if name in order:
            return order, parity, f"chain {index} loops at {name}"
        order.append(name)
        parity ^= step ^ 1
        net = netlist.pins[name].get("QN")
        if net is None:
            return order, parity, f"chain {index}: {name} has no QN net"


def read_chain_file(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("chain"):
            fields = line.split()
            current = int(fields[1])
            chains[current] = {"length": int(fields[3]), "flops": []}
        elif current is not None:
            chains[current]["flops"].append(line.strip())
    return chains


def break_chain(netlist, order, out):
    """Write a copy of the netlist in which one flop of the chain takes its SI from the
    flop two places up, so that the chain loses a stage."""
    victim = order[len(order) // 2]
    upstream = order[len(order) // 2 - 1]
    # An escaped name ends at white space
    wrong = netlist.pins[upstream]["SI"]
    if wrong.startswith("\\"):
        wrong += " "
    name = victim if re.fullmatch(r"\w+", victim) else "\\" + victim
    pattern = re.compile(r"(\s" + re.escape(name) + r"\s*\([^;]*?\.SI\()\s*[^()]*?\s*(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + wrong + match.group(2), netlist.text, count=1)
    if count != 1:
        sys.exit(f"scan_chains: SI of {victim} not found")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)
    print(f"scan_chains: broken copy {out}, {victim} takes SI from {wrong} (the SI of {upstream})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--chain-file", help="chain order written by the stitching step")
    parser.add_argument("--out", required=True, help="table of chain lengths and parities")
    parser.add_argument("--break-chain", type=int, help="also write a copy with this chain broken")
    parser.add_argument("--broken-netlist", help="where the broken copy goes")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = netlist.scan_flops()
    print(f"scan_chains: {len(flops)} scan flops in {args.netlist}")
    problems = []

    # Trace every chain
    chains = []
    chained = set()
    for index in range(CHAINS):
        order, parity, problem = trace(netlist, index)
        if problem:
            problems.append(problem)
        chains.append((order, parity))
        chained.update(order)
        drivers = netlist.drivers[f"scan_out[{index}]"]
        if len(drivers) > 1:
            problems.append(f"scan_out[{index}] has {len(drivers)} drivers: {drivers}")
        print(f"scan_chains: chain {index}, {len(order)} flops, {'inverting' if parity else 'non-inverting'}")

    # Compare with the order that the stitching step wrote
    if args.chain_file:
        recorded = read_chain_file(args.chain_file)
        for index, (order, _) in enumerate(chains):
            if index not in recorded:
                problems.append(f"chain {index} missing from {args.chain_file}")
            elif recorded[index]["flops"] != order or recorded[index]["length"] != len(order):
                problems.append(f"chain {index}: {len(order)} flops traced, {recorded[index]['length']} in {args.chain_file}, "
                                "or a different order")
        print(f"scan_chains: compared with {args.chain_file}")

    left = [name for name in flops if name not in chained]
    if left:
        problems.append(f"{len(left)} scan flops on no chain, first {left[:3]}")
    for index, (order, _) in enumerate(chains):
        if not order:
            problems.append(f"chain {index} holds no flop")

    # Write the table for the bench
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    rows = [f"{index} {len(order)} {parity}" for index, (order, parity) in enumerate(chains)]
    out.write_text("\n".join(rows) + "\n")
    print(f"scan_chains: wrote {out}")

    if args.break_chain is not None:
        break_chain(netlist, chains[args.break_chain][0], args.broken_netlist)

    # Report the problems last, after the table that lets the bench run all the same
    for problem in problems:
        print(f"scan_chains: problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
