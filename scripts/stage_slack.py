#!/usr/bin/env python3
"""Stage slack table

Sorts the timer's endpoint report into pipeline stages and units, picks the worst endpoint of each, and after the
timer has reported those paths in full, tabulates slack, logic depth and clock skew.
"""

import argparse
import re
import sys

# Capture edge and unit of each register, by its name in the flat netlist, for nine lanes
# The edges are those of the specification's pipeline table at LANES = 9 (latency 17).
STAGES = [
    (r"^u_indexer\.(pixel|pixel_side|pixel_enable|pixel_valid|column|row|next_column|next_row|s_axis_tready"
     r"|marker_slot|count_valid|start_column|start_row|start_column_copy|start_row_copy|end_column|end_row)\b", 0, "in", "indexer"),
    (r"^u_indexer\.(shadow_\w+|range_x|range_y)\b", 0, "in", "indexer, frame configuration"),
    (r"^u_indexer\.(luma|cell_x|cell_y|over_x|over_y|part_x|part_y|valid_first|marker_entry)\b", 1, "ix1",
     "indexer"),
    (r"^u_indexer\.(stage_\w+|range_z)\b", 1, "ix1", "indexer, frame configuration"),
    (r"^u_indexer\.(node_[ijk]|fraction_[xyz]|valid_second|marker_first)\b", 2, "ix2", "indexer"),
    (r"^u_indexer\.(g_lane\[\d+\]\.copy_\w+|g_channel\[\d+\]\.copy_\w+|send_valid|channel_valid|marker_second)\b",
     3, "send", "indexer"),
    (r"^u_indexer\.marker_send\b", 4, "addr", "indexer"),
    (r"^g_bank\[\d+\]\.u_addr\.", 4, "addr", "bank address"),
    (r"^g_bank\[\d+\]\.u_bank\.u_ram\b", 5, "sram", "SRAM macro pins"),
    (r"^g_bank\[\d+\]\.u_bank\.(read_word|read_ready)\b", 6, "rd", "read register"),
    (r"^g_lane\[\d+\]\.u_lane\.address_\w+", 4, "addr", "lanes, fractions"),
    (r"^g_lane\[\d+\]\.u_lane\.memory_\w+", 5, "sram", "lanes, fractions"),
    (r"^g_lane\[\d+\]\.u_lane\.read_\w+", 6, "rd", "lanes, fractions"),
    (r"^g_lane\[\d+\]\.u_lane\.(operand\w*|phase_second)\b", 7, "lin", "lanes, operands"),
    (r"^g_lane\[\d+\]\.u_lane\.(g_x\[\d+\]\.u_lerp_x\.(scaled|low\w*)|x_product_\w+)", 8, "x1", "lanes, x"),
    (r"^g_lane\[\d+\]\.u_lane\.(g_x\[\d+\]\.u_lerp_x\.result|x_result_\w+)", 9, "x2", "lanes, x"),
    (r"^g_lane\[\d+\]\.u_lane\.(g_y\[\d+\]\.u_lerp_y\.(scaled|low\w*)|y_product_\w+)", 10, "y1", "lanes, y"),
    (r"^g_lane\[\d+\]\.u_lane\.(g_y\[\d+\]\.u_lerp_y\.result|y_result_\w+)", 11, "y2", "lanes, y"),
    (r"^g_lane\[\d+\]\.u_lane\.(u_lerp_z\.(scaled|low\w*)|z_product_\w+)", 12, "z1", "lanes, z"),
    (r"^g_lane\[\d+\]\.u_lane\.(u_lerp_z\.result|z_result\w*|g_hold\.hold_first)", 13, "z2", "lanes, z"),
    (r"^g_lane\[\d+\]\.u_lane\.column_\w+", 14, "col", "lanes, column"),
    (r"^g_lane\[\d+\]\.u_lane\.pixel_valid\b", None, "valid", "lanes, valid bits"),
    (r"^u_matrix\.(product_\w+)\b", 15, "mat1", "matrix"),
    (r"^u_matrix\.(out_\w+|white_level)\b", 16, "mat2", "matrix"),
    (r"^u_queue\.(g_entry\[\d+\]\.stored|write_select)\b", 17, "out", "output queue, entries"),
    (r"^u_queue\.", None, "queue", "output queue, pointers and credits"),
    (r"^g_line(\[\d+\])?\.", None, "line", "delay line"),
    (r"^u_csr\.", None, "control", "registers (ctl_clk)"),
    (r"^u_loader\.", None, "control", "grid loader"),
    (r"^(core_reset|control_reset|control_delay_n|control_settled|u_clock_div|u_core_reset_sync|u_ctl_reset_sync)\b",
     None, "clock", "clock and resets"),
    (r"^spare_\d+_flop_\d+\b", None, "spare", "spare flops (release 1.3)"),
    (r"^s_axil_(awready|wready|bvalid|arready|rvalid)$", None, "handshake", "AXI4-Lite handshake registers (release 1.3)"),
]
STAGE_PATTERNS = [(re.compile(pattern), edge, stage, unit) for pattern, edge, stage, unit in STAGES]

# Clock gate enables belong to the unit of the gate's owner, one edge ahead of the registers that it clocks
GATE = re.compile(r"\.(u_\w*gate\w*|g_entry\[\d+\]\.u_gate|u_gate|g_lane\[\d+\]\.u_gate|g_channel\[\d+\]\.u_gate)"
                  r"\.u_icg$")


def classify(endpoint):
    """Return (edge, stage, unit) for an endpoint pin, or None"""
    instance = endpoint.rsplit("/", 1)[0]
    instance = re.sub(r"\$_\w+$", "", instance)
    instance = re.sub(r"_reg(\[\d+\])?$", "", instance)
    if instance.endswith(".u_icg") or instance.endswith("u_icg"):
        owner = re.sub(r"\[\d+\]$", "", instance.split(".")[0])
        owner = {"g_lane": "lanes", "g_bank": "SRAM banks", "g_line": "delay line"}.get(owner, owner)
        return (None, "gate", f"clock gate enables, {owner}")
    for pattern, edge, stage, unit in STAGE_PATTERNS:
        if pattern.search(instance):
            return (edge, stage, unit)
    return None


def read_endpoints(path):
    """Parse the timer's endpoint report: one line per endpoint with required, arrival and slack"""
    line_pattern = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$")
    group = None
    endpoints = []
    unparsed = 0
    with open(path) as stream:
        for line in stream:
            line = line.rstrip()
            heading = re.match(r"^max_delay/setup group (\S+)", line)
            if heading:
                group = heading.group(1)
                continue
            if not line or line.startswith(("Endpoint", "---", " ")) and "(" not in line:
                continue
            if line.strip().startswith(("Required", "Delay")):
                continue
            match = line_pattern.match(line.strip())
            if match:
                endpoints.append((group, match.group(1), float(match.group(4))))
            elif line.strip() and not line.strip().startswith(("Endpoint", "Required", "Delay", "-")):
                unparsed += 1
                print(f"stage slack: unparsed line: {line}", file=sys.stderr)
    if unparsed:
        sys.exit(f"stage slack: {unparsed} lines of {path} not understood")
    if not endpoints:
        sys.exit(f"stage slack: no endpoints in {path}")
    return endpoints


def pick(args):
    endpoints = read_endpoints(args.endpoints)
    worst = {}
    unknown = []
    for group, pin, slack in endpoints:
        if group not in ("clk", "ctl_clk"):
            continue
        if "/" not in pin:
            # Output ports are reported in the port rows
            continue
        place = classify(pin)
        if place is None:
            unknown.append(pin)
            continue
        key = (place[1], place[2])
        if key not in worst or slack < worst[key][2]:
            worst[key] = (place[0], pin, slack)
    if unknown:
        for pin in unknown[:20]:
            print(f"stage slack: no stage for {pin}", file=sys.stderr)
        sys.exit(f"stage slack: {len(unknown)} endpoints have no stage")
    with open(args.out, "w") as stream:
        for (stage, unit), (edge, pin, slack) in sorted(worst.items(), key=lambda item: (
                item[1][0] if item[1][0] is not None else 99, item[0])):
            stream.write(f"{edge if edge is not None else '-'}\t{stage}\t{unit}\t{pin}\t{slack:.1f}\n")
    print(f"stage slack: {len(endpoints)} endpoints, {len(worst)} stage and unit rows")


def parse_paths(path):
    """Parse full paths with expanded clocks: slack, logic depth and the clock arrivals at both ends

    The launch latency is the arrival at the launching register's clock pin, or for an input at the reference
    register's clock pin before the external delay. The capture latency is the arrival at the capturing clock pin, or
    at the output's reference, less the capturing edge. The depth counts the cells of the data path alone.
    """
    point = re.compile(r"^\s+(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \((\w+)\)")
    edge_line = re.compile(r"^\s+(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)")
    paths = {}
    with open(path) as stream:
        text = stream.read()
    for block in re.split(r"\n(?=PATH )", text):
        header = re.match(r"PATH (\S+) (\S+)", block)
        if not header:
            continue
        name = header.group(1)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if not slack or "data arrival time" not in block:
            paths[name] = None
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        launch_part, capture_part = block.split("data arrival time", 1)
        launch_lines = launch_part.splitlines()

        # Find where the data path begins
        data_from = None
        launch = None
        for index, line in enumerate(launch_lines):
            if "input external delay" in line:
                data_from = index + 1
                break
            match = point.match(line)
            if match and "/" in match.group(3):
                # The last clock pin before the data path is the launching one, or an input's reference
                if start and match.group(3).rsplit("/", 1)[0] == start.group(1):
                    launch = float(match.group(2))
                    data_from = index + 1
                    break
                launch = float(match.group(2))
        if data_from is None:
            paths[name] = None
            continue
        instances = []
        for line in launch_lines[data_from:]:
            match = point.match(line)
            if match and "/" in match.group(3):
                instance = match.group(3).rsplit("/", 1)[0]
                if instance not in instances:
                    instances.append(instance)
        depth = len(instances)
        if start and "/" not in start.group(1) and instances:
            pass
        elif instances:
            # The launching register's own output is not a logic level
            depth = len(instances) - 1

        # Take the capturing edge and clock arrival
        capture = None
        edge = edge_line.search(capture_part, 0)
        edge_match = None
        for line in capture_part.splitlines():
            match = edge_line.match(line)
            if match and edge_match is None:
                edge_match = float(match.group(2))
            match = point.match(line)
            if match:
                capture = float(match.group(2))
        if capture is not None and edge_match is not None:
            capture -= edge_match
        paths[name] = {
            "slack": float(slack.group(1)),
            "depth": depth,
            "start": start.group(1) if start else "?",
            "launch": launch,
            "capture": capture,
        }
    return paths


def table(args):
    rows = []
    with open(args.picked) as stream:
        for line in stream:
            edge, stage, unit, pin, slack = line.rstrip("\n").split("\t")
            rows.append((edge, stage, unit, pin, float(slack)))
    paths = parse_paths(args.paths)
    ports = []
    with open(args.ports) as stream:
        for line in stream:
            name, kind = line.rstrip("\n").split("\t")
            ports.append((name, kind))
    missing = [row[3] for row in rows if row[3] not in paths or paths[row[3]] is None]
    missing += [name for name, kind in ports if name not in paths or paths[name] is None]
    if missing:
        sys.exit(f"stage slack: no full path for {', '.join(missing[:10])}")
    with open(args.out, "w") as stream:
        stream.write(f"# {args.title}\n")
        stream.write("edge\tstage\tunit\tslack_ps\tdepth\tskew_ps\tendpoint\tstartpoint\n")
        for edge, stage, unit, pin, slack in rows:
            path = paths[pin]
            skew = "-" if path["launch"] is None or path["capture"] is None else \
                f"{path['capture'] - path['launch']:.1f}"
            stream.write(f"{edge}\t{stage}\t{unit}\t{path['slack']:.1f}\t{path['depth']}\t{skew}\t{pin}\t"
                         f"{path['start']}\n")
        for name, kind in ports:
            path = paths[name]
            skew = "-" if path["launch"] is None or path["capture"] is None else \
                f"{path['capture'] - path['launch']:.1f}"
            stream.write(f"port\t{kind}\t{name}\t{path['slack']:.1f}\t{path['depth']}\t{skew}\t-\t"
                         f"{path['start']}\n")
    print(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pick_command = commands.add_parser("pick", help="pick the worst endpoint of each stage and unit")
    pick_command.add_argument("endpoints")
    pick_command.add_argument("--out", required=True)
    table_command = commands.add_parser("table", help="tabulate the picked paths")
    table_command.add_argument("picked")
    table_command.add_argument("paths")
    table_command.add_argument("ports")
    table_command.add_argument("--title", required=True)
    table_command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "pick":
        pick(args)
    else:
        table(args)


if __name__ == "__main__":
    main()
