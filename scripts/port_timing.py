#!/usr/bin/env python3
# Port timing of the block's models

import argparse
import re
import sys
import tomllib

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

# Interfaces in table order, by port name
GROUPS = [
    ("clk", "clock", r"clk$"),
    ("s_axis_* inputs", "input", r"s_axis_(tdata|tvalid|tuser|tlast)\b"),
    ("s_axis_tready", "output", r"s_axis_tready$"),
    ("m_axis_* outputs", "output", r"m_axis_(tdata|tvalid|tuser|tlast)\b"),
    ("m_axis_tready", "input", r"m_axis_tready$"),
    ("s_axil_* inputs", "input", r"s_axil_"),
    ("s_axil_* outputs", "output", r"s_axil_"),
    ("scan_in, scan_en, test_mode", "input", r"(scan_in|scan_en|test_mode)\b"),
    ("scan_out", "output", r"scan_out\b"),
    ("rst_n, ctl_rst_n", "input", r"(rst_n|ctl_rst_n)$"),
    ("ctl_clk_out", "output", r"ctl_clk_out$"),
]

# Inputs with another kind of arc, or none
CLOCKS = {"clk": "the core clock, which every arc of the models is related to"}
RESET_REASON = "asynchronous, and bounded to one core period by a maximum delay without a hold check"
RESETS = {"rst_n": RESET_REASON, "ctl_rst_n": RESET_REASON}
CONSTANT_REASON = "held at 0 by case analysis in the functional mode that the models are written in"
CONSTANT = {"scan_en": CONSTANT_REASON, "test_mode": CONSTANT_REASON}
# Outputs that follow the clock through buffers alone
FORWARDED = {"ctl_clk_out": "the control clock, forwarded from ``clk`` through the divider's gate"}


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_liberty(path):
    """Parse a Liberty file into nested groups."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                group.attributes[name] = unquote(tokens[position + 2])
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif following == "(":
                end = tokens.index(")", position)
                args = [unquote(t) for t in tokens[position + 2:end] if t != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                else:
                    group.complex.setdefault(name, []).append(args)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            elif name == ";":
                position += 1
            else:
                raise ModelError(f"{path}: unexpected '{name}' near token {position}")
        if group.kind != "file":
            raise ModelError(f"{path}: group {group.kind} never ends")

    top = Group("file", [])
    body(top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ModelError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


class Table:
    """One lookup table with its axes named by the template's variables."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        variables = []
        indices = []
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            index = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            if not index:
                raise ModelError(f"table {group.kind} has no index_{axis}")
            variables.append(variable)
            indices.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not rows or not rows[0]:
            raise ModelError(f"table {group.kind} has no values")
        self.variables = variables
        self.indices = indices
        self.rows = rows

    def at(self, point):
        if not self.variables:
            return self.rows[0][0]
        positions = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise ModelError(f"no operating value for {variable}")
            positions.append(bracket(index, point[variable]))
        if len(positions) == 1:
            (low, high, weight), = positions
            row = self.rows[0] if len(self.rows) == 1 else [r[0] for r in self.rows]
            return row[low] + (row[high] - row[low]) * weight
        (low1, high1, weight1), (low2, high2, weight2) = positions
        near = self.rows[low1][low2] + (self.rows[low1][high2] - self.rows[low1][low2]) * weight2
        far = self.rows[high1][low2] + (self.rows[high1][high2] - self.rows[high1][low2]) * weight2
        return near + (far - near) * weight1


def bracket(index, value):
    """Neighbouring points and the weight of the upper one, extrapolating past either end."""
    if len(index) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(index) - 1 and index[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def read_model(path):
    """Pins of the block's cell, each with its direction, clock flag and timing groups."""
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template") if group.args}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ModelError(f"{path}: expected one cell, found {len(cells)}")
    pins = {}
    for pin in cells[0].find("pin") + [p for bus in cells[0].find("bus") for p in bus.find("pin")]:
        name = pin.args[0]
        arcs = []
        for timing in pin.find("timing"):
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            arcs.append({
                "related": timing.attributes.get("related_pin"),
                "type": timing.attributes.get("timing_type", "combinational"),
                "early": "sdf_cond" in timing.attributes,
                "tables": tables,
            })
        pins[name] = {"direction": pin.attributes.get("direction"), "clock": pin.attributes.get("clock") == "true",
                      "arcs": arcs}
    return library.args[0], pins


def rtl_ports(path, module):
    """Port names and directions from the module header, one entry per bit."""
    with open(path) as stream:
        text = stream.read()
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        raise ModelError(f"{path}: module {module} not found")
    header = text[start.end():text.index(");", start.end())]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ModelError(f"{path}: no ports found in module {module}")
    return ports


def unread_inputs(path):
    """Inputs that the sign-off configuration allows to go unread, with the reason it gives."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    unread = {}
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            for name in entry.get("names", []):
                unread[name] = entry.get("reason", "")
    return unread


def output_loads(path, outputs):
    """Load of each output, from the set_load lines of the functional constraints."""
    loads = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set_load\s+([\d.]+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", line)
            if not match:
                continue
            for pattern in (match.group(2) or match.group(3)).split():
                expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
                for name in outputs:
                    if expression.match(name):
                        loads[name] = float(match.group(1))
    missing = sorted(set(outputs) - set(loads))
    if missing:
        raise ModelError(f"{path}: no set_load for {', '.join(missing[:5])}")
    return loads


def constraint_figures(pin, kind, clocks, point):
    """Worst setup or hold requirement of an input, over rise and fall, or None without such an arc."""
    values = []
    for arc in pin["arcs"]:
        if arc["type"] == f"{kind}_rising" and arc["related"] in clocks:
            for table in ("rise_constraint", "fall_constraint"):
                if table in arc["tables"]:
                    values.append(arc["tables"][table].at(point))
    return max(values) if values else None


def delay_figures(pin, types, clocks, point):
    """Earliest and latest delay from a clock, over rise and fall, from the early and late groups."""
    early = []
    late = []
    for arc in pin["arcs"]:
        if arc["type"] in types and arc["related"] in clocks:
            for table in ("cell_rise", "cell_fall"):
                if table in arc["tables"]:
                    (early if arc["early"] else late).append(arc["tables"][table].at(point))
    if not early or not late:
        return None
    return min(early), max(late)


def clock_figures(pin, point):
    """Shortest and longest clock tree path, and the minimum period."""
    figures = {}
    for arc in pin["arcs"]:
        for kind, table_names, pick in (("min_clock_tree_path", ("cell_rise",), min),
                                        ("max_clock_tree_path", ("cell_rise",), max),
                                        ("minimum_period", ("rise_constraint", "fall_constraint"), max)):
            if arc["type"] == kind:
                values = [arc["tables"][name].at(point) for name in table_names if name in arc["tables"]]
                if values:
                    figures[kind] = pick(values)
    return figures


def check_corner(name, pins, expected, unread, loads, transition):
    """Figures of every port at one corner, and the faults found."""
    faults = []
    figures = {}
    clocks = set(CLOCKS)
    for port, direction in expected.items():
        pin = pins.get(port)
        if pin is None:
            faults.append(f"{name}: port {port} missing from the model")
            continue
        if pin["direction"] != direction:
            faults.append(f"{name}: port {port} is {pin['direction']} in the model and {direction} in the RTL")
            continue
        strangers = sorted({arc["related"] for arc in pin["arcs"] if arc["related"] and arc["related"] not in clocks})
        if strangers:
            faults.append(f"{name}: port {port} has arcs from {', '.join(strangers)}, which is not a clock")
        point = {"related_pin_transition": transition, "constrained_pin_transition": transition,
                 "input_net_transition": transition, "total_output_net_capacitance": loads.get(port, 0.0)}
        if port in CLOCKS:
            clock = clock_figures(pin, point)
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in clock:
                    faults.append(f"{name}: clock {port} has no {kind} arc")
            figures[port] = clock
        elif direction == "input":
            setup = constraint_figures(pin, "setup", clocks, point)
            hold = constraint_figures(pin, "hold", clocks, point)
            if port in RESETS:
                if setup is None:
                    faults.append(f"{name}: reset {port} has no bounding setup arc against a clock")
            elif port in CONSTANT or port in unread:
                pass
            elif setup is None or hold is None:
                missing = " and ".join(kind for kind, value in (("setup", setup), ("hold", hold)) if value is None)
                faults.append(f"{name}: input {port} has no {missing} arc against a clock")
            figures[port] = {"setup": setup, "hold": hold}
        else:
            types = ("combinational",) if port in FORWARDED else ("rising_edge", "falling_edge")
            delays = delay_figures(pin, types, clocks, point)
            if delays is None:
                faults.append(f"{name}: output {port} has no early and late arc from a clock")
            elif delays[0] > delays[1]:
                faults.append(f"{name}: output {port} has its early delay {delays[0]:.1f} ps above the late one")
            figures[port] = {"delay": delays}
    for port in sorted(set(pins) - set(expected)):
        faults.append(f"{name}: model pin {port} is not a port of the RTL")
    return figures, faults


def group_of(port, direction):
    for title, kind, pattern in GROUPS:
        if re.match(pattern, port) and (kind == direction or (kind == "clock" and port in CLOCKS)):
            return title
    return None


def worst(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def table_rows(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {item}" for item in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tabulate and check the timing at every port of the block's models")
    parser.add_argument("--slow", required=True, help="Liberty model at SS")
    parser.add_argument("--fast", required=True, help="Liberty model at FF")
    parser.add_argument("--rtl", default="rtl/ccm.sv", help="RTL of the top, for the list of ports")
    parser.add_argument("--top", default="ccm")
    parser.add_argument("--config", default="signoff/ccm.toml", help="sign-off configuration, for unread inputs")
    parser.add_argument("--sdc", default="constraints/ccm_func.sdc", help="functional constraints, for output loads")
    parser.add_argument("--transition", type=float, default=40.0, help="transition at every input, in ps")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--target", default="port-timing", help="make target that writes the table, for its header")
    args = parser.parse_args()

    try:
        print(f"port_timing: reading the ports of {args.top} in {args.rtl}")
        expected = rtl_ports(args.rtl, args.top)
        unread = unread_inputs(args.config)
        outputs = [port for port, direction in expected.items() if direction == "output"]
        loads = output_loads(args.sdc, outputs)
        corners = {}
        faults = []
        for corner, path in (("SS", args.slow), ("FF", args.fast)):
            print(f"port_timing: reading {path}")
            library, pins = read_model(path)
            figures, found = check_corner(corner, pins, expected, unread, loads, args.transition)
            print(f"port_timing: {corner} model {library}: {len(pins)} pins, {len(found)} faults")
            corners[corner] = figures
            faults.extend(found)
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError, ModelError) as error:
        print(f"port_timing: FAIL {error}")
        return 1

    members = {}
    for port, direction in expected.items():
        title = group_of(port, direction)
        if title is None:
            faults.append(f"port {port} belongs to no interface group")
        members.setdefault(title, []).append(port)
    for fault in faults:
        print(f"port_timing: {fault}")
    if faults:
        print(f"port_timing: FAIL {len(faults)} faults, {args.out} not written")
        return 1

    inputs = []
    outputs_table = []
    clock_rows = []
    for title, kind, _ in GROUPS:
        ports = members.get(title, [])
        if not ports:
            continue
        count = f"{title} ({len(ports)})"
        if kind == "clock":
            for port in ports:
                row = [port]
                for corner in ("SS", "FF"):
                    clock = corners[corner][port]
                    row += [cell(clock.get("min_clock_tree_path")), cell(clock.get("max_clock_tree_path")),
                            cell(clock.get("minimum_period"))]
                clock_rows.append(row)
        elif kind == "input":
            row = [count]
            for corner in ("SS", "FF"):
                row += [cell(worst([corners[corner][p]["setup"] for p in ports], max)),
                        cell(worst([corners[corner][p]["hold"] for p in ports], max))]
            inputs.append(row)
        else:
            row = [count]
            for corner in ("SS", "FF"):
                row += [cell(worst([corners[corner][p]["delay"][0] for p in ports], min)),
                        cell(worst([corners[corner][p]["delay"][1] for p in ports], max))]
            outputs_table.append(row)

    load_values = sorted({loads[port] for port in outputs})
    lines = [
        f".. Generated by scripts/port_timing.py (make {args.target}) from {args.slow} and {args.fast}; do not edit",
        "",
        "The tables give the timing models' figures at each interface, in ps, as the",
        "worst of its ports and of rising and falling edges. Every arc is related to",
        f"``clk`` at the block's pin, so the figures include the clock tree inside the",
        f"block. Each input and ``clk`` is taken at a transition of {args.transition:g} ps, and each output",
        "at the load that the functional constraints give it "
        f"({', '.join(f'{value:g}' for value in load_values)} fF). A negative setup time lets the data",
        "arrive after the edge at ``clk``, because the registers behind the port are",
        "clocked later than the pin.",
        "",
    ]
    lines += table_rows(["Inputs", "Setup at SS", "Hold at SS", "Setup at FF", "Hold at FF"], inputs)
    lines += [""]
    lines += table_rows(["Outputs", "Shortest delay at SS", "Longest delay at SS",
                         "Shortest delay at FF", "Longest delay at FF"], outputs_table)
    lines += [""]
    lines += table_rows(["Clock", "Shortest tree at SS", "Longest tree at SS", "Period at SS",
                         "Shortest tree at FF", "Longest tree at FF", "Period at FF"], clock_rows)
    lines += [""]
    notes = []
    for listed in (RESETS, CONSTANT, FORWARDED):
        for reason in dict.fromkeys(listed.values()):
            ports = [f"``{port}``" for port, given in listed.items() if given == reason]
            verb = "is" if len(ports) == 1 else "are"
            notes.append(f"{' and '.join(ports)} {verb} {reason}.")
    bits = sorted(unread, key=lambda name: (re.sub(r"\[\d+\]", "", name), int(re.sub(r"\D", "", name) or 0)))
    notes.append(f"The unread inputs ({', '.join(f'``{name}``' for name in bits)}) have no arc.")
    lines += ["- " + note for note in notes]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"port_timing: PASS {len(expected)} ports with their arcs at SS and FF, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
