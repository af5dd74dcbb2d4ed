#!/usr/bin/env python3
# Black-box linking after synthesis

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def fail(message):
    print(f"link boxes: FAIL {message}", flush=True)
    sys.exit(1)


def read_list(path):
    names = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            names.append(ROOT / line)
    return names


def find_module(sources, name):
    pattern = re.compile(r"^\s*module\s+" + re.escape(name) + r"\b(.*?)^\s*endmodule", re.S | re.M)
    for source in sources:
        match = pattern.search(source.read_text())
        if match:
            return source, match.group(1)
    fail(f"module {name} not found in the sources")


def parse_module(name, body):
    # Take the ports and their widths
    ports = {}
    for direction, msb, lsb, port in re.findall(
            r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", body):
        if direction != "output":
            fail(f"{name}: input {port}: only outputs can be linked")
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[port] = width

    # Take the cell instances, each pin on a port bit or open
    cells = []
    for cell, instance, pins in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", body, re.S | re.M):
        if cell == "module":
            continue
        connections = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", pins):
            if expression and not re.fullmatch(r"\w+(\[\d+\])?", expression):
                fail(f"{name}.{instance}: pin {pin} takes '{expression}', not a port bit")
            connections.append((pin, expression))
        cells.append((cell, instance, connections))
    if not ports or not cells:
        fail(f"{name}: no ports or no cells found")
    for cell, instance, connections in cells:
        for pin, expression in connections:
            port = expression.split("[")[0]
            if expression and port not in ports:
                fail(f"{name}.{instance}: pin {pin} takes {expression}, which is no port")
    return ports, cells


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"connection '{text}' is not a whole concatenation")
        text = text[1:-1]
    # Escaped names end at a space, so split on commas outside them
    nets = []
    for part in re.findall(r"\\\S+\s|[^,\s]+", text + " "):
        net = part.strip()
        # An escaped name keeps the space that ends it
        nets.append(net + " " if net.startswith("\\") else net)
    return [net for net in nets if net.strip()]


def unlink(text, name, ports, cells):
    # Gather each instance's cells by their names, the box's path in front
    cell_names = {cell_name: (cell, connections) for cell, cell_name, connections in cells}
    pattern = re.compile(r"^\s*(\w+)\s+\\(\S+)\.(\w+)\s+\((.*?)\);\n", re.S | re.M)
    found = {}
    for match in pattern.finditer(text):
        cell, path, cell_name, pins = match.groups()
        if cell_name in cell_names and cell_names[cell_name][0] == cell:
            found.setdefault(path, []).append((match, cell_name, pins))
    if not found:
        fail(f"no cells of {name} found")

    for path, matches in found.items():
        if len(matches) != len(cells):
            fail(f"{path}: {len(matches)} of the {len(cells)} cells of {name} found")

        # Take each port bit's net from the pin that the module connects to it
        bits = {}
        for match, cell_name, pins in matches:
            nets = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)", pins))
            for pin, expression in cell_names[cell_name][1]:
                if expression:
                    net = nets.get(pin, "").strip()
                    if not net:
                        fail(f"{path}.{cell_name}: pin {pin} has no net for {expression}")
                    bits[expression] = net + " " if net.startswith("\\") else net
        connections = []
        for port, width in ports.items():
            if width == 1:
                connections.append(f".{port}({bits[port]})")
            else:
                connections.append(f".{port}({{ " + " , ".join(bits[f"{port}[{bit}]"] for bit in
                                                               reversed(range(width))) + " })")

        # Put the box in the first cell's place and drop the rest
        first = min(match.start() for match, _, _ in matches)
        for match, _, _ in sorted(matches, key=lambda entry: entry[0].start(), reverse=True):
            text = text[:match.start()] + text[match.end():]
        text = text[:first] + f"  {name} \\{path}  (\n    " + ",\n    ".join(connections) + "\n  );\n" + text[first:]
        print(f"link boxes: {len(matches)} cells of {path} put back into a box {name}", flush=True)
    return text


def main():
    parser = argparse.ArgumentParser(description="Replace black-box instances in a flat netlist by their modules' cells.")
    parser.add_argument("--netlist", required=True, type=Path, help="flat netlist with the black boxes")
    parser.add_argument("--sources", required=True, type=Path, help="file list of the RTL, from the repository's root")
    parser.add_argument("--module", action="append", required=True, help="black-box module, once a module")
    parser.add_argument("--out", required=True, type=Path, help="netlist to write")
    parser.add_argument("--unlink", action="store_true",
                        help="put the modules' cells back into black boxes, for a proof against a boxed reference")
    args = parser.parse_args()

    text = args.netlist.read_text()
    sources = read_list(args.sources)
    for name in args.module:
        source, body = find_module(sources, name)
        ports, cells = parse_module(name, body)
        print(f"link boxes: {name} from {source.relative_to(ROOT)}: {len(cells)} cells, ports "
              + ", ".join(f"{port}[{width}]" for port, width in ports.items()), flush=True)

        if args.unlink:
            text = unlink(text, name, ports, cells)
            continue

        # Find every instance of the box in the netlist
        instance_pattern = re.compile(r"^(\s*)" + re.escape(name) + r"\s+(\\\S+\s|\w+)\s*\((.*?)\);\n", re.S | re.M)
        instances = list(instance_pattern.finditer(text))
        if not instances:
            fail(f"no instance of {name} in {args.netlist}")

        for match in reversed(instances):
            indent, instance, connection_text = match.group(1), match.group(2).strip(), match.group(3)
            path = instance[1:] if instance.startswith("\\") else instance

            # Map each port bit to its net, highest bit first in a concatenation
            bits = {}
            for port, expression in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", connection_text, re.S):
                if port not in ports:
                    fail(f"{instance}: port {port} is not a port of {name}")
                nets = split_concatenation(expression)
                if len(nets) != ports[port]:
                    fail(f"{instance}: port {port} has {len(nets)} nets, not {ports[port]}")
                for index, net in enumerate(nets):
                    bits[f"{port}[{ports[port] - 1 - index}]"] = net
                if ports[port] == 1:
                    bits[port] = nets[0]
            for port, width in ports.items():
                if width > 1 and not all(f"{port}[{bit}]" in bits for bit in range(width)):
                    fail(f"{instance}: port {port} is not fully connected")

            # Write the cells in the instance's place, each named under the instance
            lines = []
            for cell, cell_name, connections in cells:
                pins = []
                for pin, expression in connections:
                    net = bits.get(expression, "") if expression else ""
                    if expression and not net:
                        fail(f"{instance}: {expression} has no net")
                    pins.append(f"{indent}  .{pin}({net})")
                lines.append(f"{indent}{cell} \\{path}.{cell_name}  (\n" + ",\n".join(pins) + f"\n{indent});\n")
            text = text[:match.start()] + "".join(lines) + text[match.end():]
            print(f"link boxes: {instance} replaced by {len(cells)} cells", flush=True)

    args.out.write_text(text)
    print(f"link boxes: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
