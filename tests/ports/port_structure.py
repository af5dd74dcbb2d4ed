#!/usr/bin/env python3
# Port structure of a flat netlist

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Cell kinds by name, for the standard cells of the kit
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
# The kit has no multiplexer cell, so a late select is an AND-OR cell with the select on its inputs, or a plain
# AND, NAND, OR or NOR
SELECT = re.compile(r"^(AND|NAND|OR|NOR|AO|AOI|OA|OAI)[0-9]")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def fail(message):
    print(f"port structure: FAIL {message}", flush=True)
    sys.exit(1)


def read_liberty(paths):
    """Return {cell: {pin: direction}} from Liberty files, plain or gzipped."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {})
                pin = None
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if match and cell and pin:
                cells[cell][pin] = match.group(1)
                pin = None
    if not cells:
        fail("no cells read from the Liberty files")
    return cells


def split_bits(expression):
    """Return the nets of a pin connection, a concatenation being split into its parts, most significant first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in split_top(expression[1:-1])]
    return [expression]


def split_top(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


def normal(net):
    """Write a net name without the escape and its closing space, so that both forms compare equal."""
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def read_netlist(path):
    """Return the ports with their widths and directions, and the instances with their cell and pin nets."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = text.find("module ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        fail(f"no module in {path}")
    body = text[start:end]
    header_end = body.find(";")
    statements = body[header_end + 1:].split(";")
    ports = {}
    instances = []
    assigns = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not match:
                fail(f"unparsed declaration: {statement[:80]}")
            for name in match.group(5).split(","):
                name = normal(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if word == "wire":
            continue
        if word == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                fail(f"unparsed assign: {statement[:80]}")
            left = [normal(net) for net in split_bits(match.group(1))]
            right = [normal(net) for net in split_bits(match.group(2))]
            if len(left) != len(right):
                fail(f"assign of unequal widths: {statement[:80]}")
            assigns.extend(zip(left, right))
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, connections = match.group(1), normal(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", connections):
            depth = 1
            at = pin_match.end()
            while depth > 0:
                if connections[at] == "(":
                    depth += 1
                elif connections[at] == ")":
                    depth -= 1
                at += 1
            pins[pin_match.group(1)] = [normal(net) for net in split_bits(connections[pin_match.end():at - 1])]
        instances.append((cell, name, pins))
    if not ports or not instances:
        fail(f"no ports or no instances in {path}")
    return ports, instances, assigns


def kind_of(cell):
    if REGISTER.match(cell):
        return "register"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    if BUFFER.match(cell):
        return "buffer"
    if INVERTER.match(cell):
        return "inverter"
    return "logic"


def expand(patterns, ports):
    """Return the port bits that the patterns name, a pattern being a name, a bit or a name[high:low] range."""
    found = []
    for pattern in patterns:
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", pattern)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        elif pattern in ports:
            bits = [pattern]
        else:
            bits = sorted((port for port in ports if port.startswith(pattern + "[")),
                          key=lambda port: int(port[len(pattern) + 1:-1]))
        missing = [bit for bit in bits if bit not in ports]
        if not bits or missing:
            fail(f"port {pattern} not in the netlist")
        found.extend(bits)
    return found


def main():
    parser = argparse.ArgumentParser(description="Check what lies between the named ports and the registers.")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True, type=Path, help="Liberty files of every cell used")
    parser.add_argument("--data", nargs="*", default=[], help="inputs that must reach register D pins alone")
    parser.add_argument("--select", nargs="*", default=[],
                        help="inputs that may pass one select cell on their way to register D pins")
    parser.add_argument("--unread", nargs="*", default=[], help="inputs that the design ignores")
    parser.add_argument("--registered", nargs="*", default=[], help="outputs that a register must drive")
    parser.add_argument("--show", type=int, default=12, help="violations listed")
    args = parser.parse_args()

    print(f"port structure: reading {args.netlist}", flush=True)
    directions = read_liberty(args.liberty)
    ports, instances, assigns = read_netlist(args.netlist)
    print(f"port structure: {len(instances)} instances, {len(ports)} port bits", flush=True)

    # Index the loads and the driver of every net
    loads = defaultdict(list)
    driver = {}
    for cell, name, pins in instances:
        if cell not in directions:
            fail(f"cell {cell} of {name} not in the Liberty files")
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                bus = [key for key in directions[cell] if key.startswith(pin + "[") or key == pin]
                direction = directions[cell].get(bus[0]) if bus else None
            if direction is None:
                fail(f"pin {pin} of cell {cell} not in the Liberty files")
            for net in nets:
                if re.match(r"^\d+'[bh]", net):
                    continue
                if direction == "output":
                    driver[net] = (cell, name, pin)
                else:
                    loads[net].append((cell, name, pin))
    for left, right in assigns:
        loads[right].append(("assign", left, ""))
        driver[left] = ("assign", right, "")

    violations = []

    # Follow an input forward, counting the select cells on each path
    def follow(port, allowed):
        selects = {}
        sinks = 0
        stack = [(port, 0, [port])]
        seen = set()
        while stack:
            net, passed, path = stack.pop()
            if (net, passed) in seen:
                continue
            seen.add((net, passed))
            if net in ports and ports[net] == "output" and net != port:
                violations.append(f"{port}: reaches the output {net} through {' > '.join(path)}")
            for cell, name, pin in loads.get(net, []):
                if cell == "assign":
                    stack.append((name, passed, path + [name]))
                    continue
                kind = kind_of(cell)
                step = path + [f"{name} ({cell}.{pin})"]
                if kind == "register":
                    if pin != "D":
                        violations.append(f"{port}: reaches pin {pin} of register {name}")
                    else:
                        sinks += 1
                    continue
                if kind == "clock gate":
                    violations.append(f"{port}: reaches the enable of clock gate {name}")
                    continue
                if cell.startswith("fakeram"):
                    violations.append(f"{port}: reaches macro {name}")
                    continue
                if kind == "logic":
                    if passed >= allowed:
                        violations.append(f"{port}: passes logic at {' > '.join(step)}")
                        continue
                    if not SELECT.match(cell):
                        violations.append(f"{port}: passes {cell} at {name}, which is no select cell")
                        continue
                    selects[name] = cell.split("_")[0]
                    next_passed = passed + 1
                elif kind == "inverter" and allowed == 0:
                    violations.append(f"{port}: passes an inverter at {name}")
                    continue
                else:
                    next_passed = passed
                for nets in outputs_of[name].values():
                    for out_net in nets:
                        stack.append((out_net, next_passed, step))
        return sinks, Counter(selects.values())

    outputs_of = {}
    inputs_of = {}
    for cell, name, pins in instances:
        outputs_of[name] = {pin: nets for pin, nets in pins.items() if directions[cell].get(pin) == "output"}
        inputs_of[name] = {pin: nets for pin, nets in pins.items() if directions[cell].get(pin) == "input"}

    # Data inputs: register D pins alone, through buffers
    unread_ports = expand(args.unread, ports)
    data_ports = [port for port in expand(args.data, ports) if port not in unread_ports]
    select_ports = [port for port in expand(args.select, ports) if port not in unread_ports]
    data_sinks = 0
    for port in data_ports:
        sinks, selects = follow(port, 0)
        if sinks == 0:
            violations.append(f"{port}: reaches no register")
        data_sinks += sinks
    print(f"port structure: {len(data_ports)} data inputs reach {data_sinks} register D pins", flush=True)

    # Handshake inputs: at most one select cell before the register
    for port in select_ports:
        sinks, selects = follow(port, 1)
        if sinks == 0:
            violations.append(f"{port}: reaches no register")
        described = ", ".join(f"{count} {cell}" for cell, count in sorted(selects.items())) or "none"
        print(f"port structure: {port} reaches {sinks} register D pins, select cells: {described}", flush=True)

    # Ignored inputs: no load at all
    for port in unread_ports:
        if loads.get(port):
            violations.append(f"{port}: expected unread, but drives {len(loads[port])} pins")
    if unread_ports:
        print(f"port structure: {len(unread_ports)} ignored inputs have no load", flush=True)

    # Registered outputs: a register behind buffers and inverters
    output_ports = expand(args.registered, ports)
    for port in output_ports:
        net = port
        chain = []
        while True:
            source = driver.get(net)
            if source is None:
                violations.append(f"{port}: no driver")
                break
            cell, name, pin = source
            if cell == "assign":
                net = name
                continue
            kind = kind_of(cell)
            chain.append(cell)
            if kind == "register":
                break
            if kind in ("buffer", "inverter"):
                net = next(iter(inputs_of[name].values()))[0]
                continue
            violations.append(f"{port}: driven by {kind} {name} ({cell})")
            break
    print(f"port structure: {len(output_ports)} outputs checked for a register driver", flush=True)

    if violations:
        for line in violations[:args.show]:
            print(f"port structure: {line}")
        fail(f"{len(violations)} violations")
    print("port structure: PASS", flush=True)


if __name__ == "__main__":
    main()
