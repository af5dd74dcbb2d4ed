#!/usr/bin/env python3
"""Workload power by kind of cell, unit and clock branch"""

import argparse
import collections
import os
import re
import sys

UNITS = ("banks", "lanes with a second phase", "lanes with one phase", "matrix", "clock tree", "other")
CLOCK_BUFFERS = ("clkbuf", "clkload", "macro_clock_buffer", "macro_feed_buffer")
MACRO_CLOCK_BUFFERS = ("macro_clock_buffer", "macro_feed_buffer")
REGISTERS = ("SDF", "DFF", "DHL", "DLL")
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")

# Transitions per second on clk at 1 GHz, and the band that counts as a given rate
CLOCK_RATE = 2e9
RATE_TOLERANCE = 0.01

# Pin directions of the kit's cells and the SRAM macro
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "A4", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E",
              "CLK", "SE", "SI", "ENA", "RESETN", "SETN", "addr_in", "ce_in", "clk", "wd_in", "we_in"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.X | re.S)


def fail(message):
    sys.exit(f"power_by_unit: {message}")


def progress(message):
    print(f"power_by_unit: {message}", file=sys.stderr, flush=True)


def cell_kind(instance, cell):
    if "fakeram" in cell:
        return "SRAM macros"
    if instance.startswith(CLOCK_BUFFERS):
        return "clock tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(REGISTERS):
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


def register_stem(instance):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_\w+$", "", instance))


def rate_class(rate):
    if rate >= CLOCK_RATE * (1 - RATE_TOLERANCE):
        return "full"
    if abs(rate - CLOCK_RATE / 2) <= CLOCK_RATE / 2 * RATE_TOLERANCE:
        return "control"
    return "gated"


def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            instance, cell = fields[0], fields[1]
            try:
                total = float(fields[-1])
            except ValueError:
                fail(f"{path}:{number}: unparsed power '{fields[-1]}'")
            if cell.startswith(PHYSICAL_CELLS):
                continue
            if instance in cells:
                fail(f"{path}:{number}: instance {instance} listed twice")
            cells[instance] = (cell, total)
    if not cells:
        fail(f"no instances in {path}")
    progress(f"{path}: {len(cells)} instances besides fill, decap and taps")
    return cells


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    pins = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for number, line in enumerate(script, 1):
            # The table of pin activities ends where the script that applies it begins
            if line.startswith("foreach"):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: unparsed activity")
            pins[match.group(1).replace("\\", "")] = (rate, duty)
    if not pins:
        fail(f"no pin activity in {path}")
    if "clk" not in pins:
        fail(f"no activity for the port clk in {path}")
    progress(f"{path}: {len(pins)} pins and ports, clk at {pins['clk'][0]:.4g} transitions/s")
    return pins, path


def pin_rate(pins, path, instance, pin):
    name = f"{instance}.{pin}"
    if name not in pins:
        fail(f"no activity for {name} in {path}")
    return pins[name][0]


def tokens_of(path):
    with open(path) as source:
        text = source.read()
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            fail(f"{path}:{line}: unparsed character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            result.append(("name", value[1:], match.start()))
        else:
            result.append((kind, value, match.start()))
    return result, text


class Statement:
    def __init__(self, tokens, path, text):
        self.tokens = tokens
        self.position = 0
        self.path = path
        self.text = text

    def error(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, offset) + 1
        fail(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, kind=None, value=None):
        if self.position >= len(self.tokens):
            self.error(f"statement ends early, expected {value or kind}")
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.error(f"unparsed '{token[1]}', expected {value or kind}")
        self.position += 1
        return token[1]

    def done(self):
        if self.position != len(self.tokens):
            self.error(f"unparsed '{self.tokens[self.position][1]}' before ';'")

    def number(self):
        return int(self.take("number"))

    def net(self, ranges):
        # Return the bits most significant first, with None for a constant bit
        kind = self.tokens[self.position][0] if self.position < len(self.tokens) else None
        if kind == "number":
            value = self.take("number")
            width = int(value.split("'")[0]) if "'" in value else 1
            return [None] * width
        if self.peek() == "{":
            self.take(value="{")
            bits = self.net(ranges)
            while self.peek() == ",":
                self.take(value=",")
                bits += self.net(ranges)
            self.take(value="}")
            return bits
        name = self.take("name")
        if self.peek() == "[":
            self.take(value="[")
            index = self.number()
            if self.peek() == ":":
                self.error("part selects are not supported")
            self.take(value="]")
            return [f"{name}[{index}]"]
        return bits_of(name, ranges)


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    tokens, text = tokens_of(path)
    progress(f"{path}: {len(tokens)} tokens")

    # Split the text into statements
    statements = []
    current = []
    for token in tokens:
        if token[1] == ";" and token[0] == "symbol":
            statements.append(current)
            current = []
        elif not current and token[0] == "name" and token[1] == "endmodule":
            statements.append([token])
        else:
            current.append(token)
    if current:
        Statement(current, path, text).error("text after the last ';'")

    ports = {}
    ranges = {}
    aliases = {}
    instances = {}
    modules = 0
    for tokens_of_statement in statements:
        statement = Statement(tokens_of_statement, path, text)
        keyword = statement.take("name")

        # Read the header, declarations and assignments
        if keyword == "module":
            modules += 1
            if modules > 1:
                statement.error("more than one module, and the netlist must be flat")
            statement.take("name")
            statement.take(value="(")
            statement.take("name")
            while statement.peek() == ",":
                statement.take(value=",")
                statement.take("name")
            statement.take(value=")")
        elif keyword == "endmodule":
            pass
        elif keyword in ("input", "output", "inout", "wire"):
            bounds = None
            if statement.peek() == "[":
                statement.take(value="[")
                high = statement.number()
                statement.take(value=":")
                low = statement.number()
                statement.take(value="]")
                bounds = (high, low)
            names = [statement.take("name")]
            while statement.peek() == ",":
                statement.take(value=",")
                names.append(statement.take("name"))
            for name in names:
                if bounds:
                    ranges[name] = bounds
                if keyword != "wire":
                    for bit in bits_of(name, ranges):
                        ports[bit] = keyword
        elif keyword == "assign":
            target = statement.net(ranges)
            statement.take(value="=")
            source = statement.net(ranges)
            if len(target) != len(source):
                statement.error("assignment of unequal widths")
            for left, right in zip(target, source):
                if left is None:
                    statement.error("assignment to a constant")
                aliases[left] = right

        # Read a cell instance
        else:
            name = statement.take("name")
            if name in instances:
                statement.error(f"instance {name} defined twice")
            statement.take(value="(")
            connections = {}
            while statement.peek() != ")":
                statement.take(value=".")
                pin = statement.take("name")
                statement.take(value="(")
                bits = [] if statement.peek() == ")" else statement.net(ranges)
                statement.take(value=")")
                if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                    statement.error(f"pin {pin} of {keyword} has no known direction")
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if statement.peek() == ",":
                    statement.take(value=",")
            statement.take(value=")")
            instances[name] = (keyword, connections)
        statement.done()
    if modules != 1:
        fail(f"{path}: no module")

    # Find the driver and loads of every net
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if net is None:
                continue
            if pin.split("[")[0] in OUTPUT_PINS:
                if net in drivers:
                    fail(f"{path}: net {net} has two drivers, {drivers[net]} and {name}.{pin}")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for left, right in aliases.items():
        if right is not None and right in drivers and left not in drivers:
            drivers[left] = drivers[right]
            loads[right].extend(loads.get(left, []))
    progress(f"{path}: {len(instances)} cells, {len(drivers)} driven nets")
    return instances, drivers, loads


def trace_scan_hops(instances, drivers, loads):
    # Walk back from each scan input through one-input cells
    hops = collections.Counter()
    on_hops = set()
    on_chain_inputs = set()
    untraced = []
    for name, (cell, connections) in instances.items():
        if not cell.startswith("SDF"):
            continue
        net = connections.get("SI")
        path = []
        while True:
            driver = drivers.get(net) if net is not None else None
            if driver is None:
                untraced.append(f"{name}.SI (undriven net {net})")
                break
            source, pin = driver
            if source is None:
                hops["from a scan input port"] += 1
                on_chain_inputs.update(path)
                break
            source_cell, source_connections = instances[source]
            if source_cell.startswith(REGISTERS):
                hops["from a flop"] += 1
                if any(step.startswith("hold") for step in path):
                    hops["from a flop, with hold buffers"] += 1
                on_hops.update(path)
                break
            if set(source_connections) != {"A", "Y"} or len(path) > 1000:
                untraced.append(f"{name}.SI (reaches {source_cell} {source}.{pin})")
                break
            path.append(source)
            net = source_connections["A"]

    # Keep the hop buffers whose loads are all scan inputs or such buffers
    only_scan = {}

    def serves_scan_only(buffer):
        if buffer not in only_scan:
            only_scan[buffer] = False
            output = instances[buffer][1]["Y"]
            only_scan[buffer] = all(pin == "SI" or (load in on_hops and serves_scan_only(load))
                                    for load, pin in loads.get(output, []))
        return only_scan[buffer]

    scan_only = {buffer for buffer in on_hops if serves_scan_only(buffer)}
    return hops, on_hops, scan_only, on_chain_inputs, untraced


def gates_above(instances, drivers, register):
    net = instances[register][1].get("CLK")
    gates = 0
    for _ in range(1000):
        driver = drivers.get(net) if net is not None else None
        if driver is None:
            return None
        source, _ = driver
        if source is None:
            return gates
        cell, connections = instances[source]
        if cell.startswith("ICG"):
            gates += 1
            net = connections.get("CLK")
        elif set(connections) == {"A", "Y"}:
            net = connections["A"]
        else:
            return None
    return None


def analyse(name, folder, lanes, netlist, macro_mw):
    progress(f"reading {folder} ({name}, {lanes} lanes)")
    cells = read_power(folder)
    pins, activity_path = read_activity(folder)
    run = {"name": name}

    # Sum the power by kind of cell and by unit
    kinds = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    for instance, (cell, total) in cells.items():
        kind = cell_kind(instance, cell)
        kinds[kind][0] += 1
        kinds[kind][1] += total
        if kind == "logic and repair buffers" and instance.startswith("hold"):
            kinds["hold buffers"][0] += 1
            kinds["hold buffers"][1] += total
        if kind != "SRAM macros":
            units[unit_of(instance, kind, lanes)][0] += 1
            units[unit_of(instance, kind, lanes)][1] += total
    macros = kinds["SRAM macros"][0]
    kinds["SRAM estimate"] = [macros, macros * macro_mw * 1e-3]
    run["kinds"] = kinds
    run["units"] = units
    run["total"] = sum(kinds[kind][1] for kind in kinds if kind != "hold buffers")

    # Sum the toggle rates of the lanes' pins
    rates = collections.defaultdict(lambda: [0, 0.0])
    for pin, (rate, _) in pins.items():
        stage = re.match(r"g_lane\[\d+\]\.u_lane\.g_(x|y|z)\b", pin)
        unit = unit_of(pin, "", lanes)
        key = f"{unit}, {stage.group(1)} interpolators" if stage else unit
        rates[key][0] += 1
        rates[key][1] += rate
    run["rates"] = rates

    # Sort the clock network by the rate at each clock pin or tree buffer output
    if abs(pins["clk"][0] - CLOCK_RATE) > CLOCK_RATE * RATE_TOLERANCE:
        fail(f"clk toggles at {pins['clk'][0]:.4g}/s in {activity_path}, expected {CLOCK_RATE:.4g}")
    branches = collections.defaultdict(lambda: [0, 0.0])
    macro_rates = []
    ungated = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for instance, (cell, total) in cells.items():
        kind = cell_kind(instance, cell)
        if kind == "registers":
            rate = pin_rate(pins, activity_path, instance, "CLK")
            branch = f"registers, {rate_class(rate)}"
            if rate_class(rate) == "full":
                group = ungated[register_stem(instance)]
                group[0] += 1
                group[1] += total
                group[2] += pin_rate(pins, activity_path, instance, "D")
        elif kind == "clock tree buffers":
            rate = pin_rate(pins, activity_path, instance, "Y")
            branch = f"tree buffers, {rate_class(rate)}"
            if rate_class(rate) == "full" and instance.startswith(MACRO_CLOCK_BUFFERS):
                branch = "tree buffers, full, macros"
        elif kind == "SRAM macros":
            macro_rates.append(pin_rate(pins, activity_path, instance, "clk"))
            branch = "macros"
        elif kind == "clock gates":
            branch = "clock gates"
        else:
            continue
        branches[branch][0] += 1
        branches[branch][1] += total
    run["branches"] = branches
    run["macro_rates"] = macro_rates
    run["ungated"] = ungated
    progress(f"{name}: {branches['registers, full'][0]} registers on every clk edge, "
             f"{branches['registers, control'][0]} on the control clock, "
             f"{branches['registers, gated'][0]} behind a gate")

    # Match the final netlist to the power table
    run["scan"] = None
    if netlist is None:
        progress(f"{name}: no netlist given, so scan hops are not traced")
        return run
    instances, drivers, loads = read_netlist(netlist)
    logical = set(cells)
    missing = logical - set(instances)
    extra = {instance for instance in instances if instance not in logical
             and not instances[instance][0].startswith(PHYSICAL_CELLS)}
    if missing or extra:
        fail(f"{netlist} does not match the power table of {folder}: "
             f"{len(missing)} instances missing (e.g. {sorted(missing)[:3]}), "
             f"{len(extra)} extra (e.g. {sorted(extra)[:3]})")

    # Check the rate classes against the clock paths of the netlist
    open_gates = 0
    other_paths = 0
    for instance, (cell, _) in cells.items():
        if cell_kind(instance, cell) != "registers":
            continue
        gates = gates_above(instances, drivers, instance)
        full = rate_class(pin_rate(pins, activity_path, instance, "CLK")) == "full"
        if gates is None:
            other_paths += 1
        elif full and gates:
            open_gates += 1
        elif not full and not gates:
            fail(f"{instance} has no clock gate in {netlist} but its clock pin toggles below the clk rate")
    progress(f"{name}: clock paths of the netlist agree with the rates; {open_gates} registers at the full rate "
             f"behind a gate that stays open, {other_paths} clock paths through other logic")

    # Trace the scan hops and sum their hold buffers
    hops, on_hops, scan_only, on_chain_inputs, untraced = trace_scan_hops(instances, drivers, loads)
    if untraced:
        for line in untraced[:10]:
            progress(f"{name}: scan input not traced to a flop or port: {line}")
        fail(f"{name}: {len(untraced)} scan inputs not traced to a flop or port")
    hold = {instance for instance in cells if instance.startswith("hold")}
    scan = {
        "hops": hops,
        "on hops": sum_power(cells, hold & on_hops),
        "scan only": sum_power(cells, hold & scan_only),
        "chain inputs": sum_power(cells, hold & on_chain_inputs),
        "elsewhere": sum_power(cells, hold - on_hops - on_chain_inputs),
        "other buffers on hops": sum_power(cells, on_hops - hold),
    }
    run["scan"] = scan
    progress(f"{name}: {hops['from a flop']} scan hops from a flop, {len(hold & on_hops)} hold buffers on them")
    return run


def sum_power(cells, names):
    return [len(names), sum(cells[name][1] for name in names)]


def power_cell(count_power):
    count, power = count_power
    if not count:
        return "none"
    return f"{power * 1e3:.2f} mW ({count:,})"


def list_table(title, header, rows, widths=None):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    if widths:
        print(f"   :widths: {' '.join(str(width) for width in widths)}")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "LANES"),
                        help="a sign-off output folder, its name in the table and its lane count")
    parser.add_argument("--netlist", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="the final Verilog netlist of the run NAME, for the hold buffers on scan hops")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="power added for each SRAM macro")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed for each run")
    args = parser.parse_args()

    netlists = dict(args.netlist)
    names = [name for name, _, _ in args.run]
    for name in netlists:
        if name not in names:
            fail(f"--netlist names {name}, which no --run names")
    runs = []
    for name, folder, lanes in args.run:
        if not lanes.isdigit():
            fail(f"lane count '{lanes}' of {name} is not a number")
        runs.append(analyse(name, folder, int(lanes), netlists.get(name), args.macro_mw))
    header_runs = [run["name"] for run in runs]

    # Print the power by kind of cell, with the macros' added estimate apart
    rows = [
        ["SRAM macros, the kit's view"] + [power_cell(run["kinds"]["SRAM macros"]) for run in runs],
        [f"SRAM macros, {args.macro_mw:g} mW each added by the specification"]
        + [power_cell(run["kinds"]["SRAM estimate"]) for run in runs],
        ["Registers"] + [power_cell(run["kinds"]["registers"]) for run in runs],
        ["Clock tree buffers"] + [power_cell(run["kinds"]["clock tree buffers"]) for run in runs],
        ["Logic and repair buffers"] + [power_cell(run["kinds"]["logic and repair buffers"]) for run in runs],
        ["Hold buffers, included in the row above"] + [power_cell(run["kinds"]["hold buffers"]) for run in runs],
        ["Clock gates"] + [power_cell(run["kinds"]["clock gates"]) for run in runs],
        ["Total"] + [f"{run['total'] * 1e3:.2f} mW" for run in runs],
    ]
    list_table("Power by kind of cell", ["Kind of cell"] + header_runs, rows)

    # Print the power by unit, without the macros
    rows = [[unit.capitalize()] + [power_cell(run["units"][unit]) for run in runs] for unit in UNITS]
    list_table("Power by unit, without the SRAM macros", ["Unit"] + header_runs, rows)

    # Print the mean toggle rate of the lanes' pins
    keys = sorted(key for key in set().union(*(run["rates"] for run in runs)) if key.startswith("lanes"))
    rows = []
    for key in keys:
        row = [key.capitalize()]
        for run in runs:
            count, total = run["rates"].get(key, (0, 0.0))
            row.append(f"{total / count / 1e6:.1f} M/s" if count else "none")
        rows.append(row)
    list_table("Mean toggle rate of the lanes' pins", ["Pins"] + header_runs, rows)

    # Print the power by clock branch
    def branch_row(label, branch):
        return [label] + [power_cell(run["branches"][branch]) for run in runs]

    macro_row = ["SRAM macros, the kit's view, by the rate at their clock pins"]
    for run in runs:
        rates = run["macro_rates"]
        if not rates:
            macro_row.append("none")
            continue
        spread = (f"{min(rates) / 1e6:,.0f} M/s" if max(rates) - min(rates) < 0.5e6
                  else f"{min(rates) / 1e6:,.0f} to {max(rates) / 1e6:,.0f} M/s")
        macro_row.append(f"{power_cell(run['branches']['macros'])}, clock pins at {spread}")
    rows = [
        branch_row("Registers on every clk edge", "registers, full"),
        branch_row("Registers on every edge of the control clock", "registers, control"),
        branch_row("Registers behind a clock gate", "registers, gated"),
        branch_row("Tree buffers at the full rate, to the macros", "tree buffers, full, macros"),
        branch_row("Tree buffers at the full rate, to registers and gates", "tree buffers, full"),
        branch_row("Tree buffers on the control clock", "tree buffers, control"),
        branch_row("Tree buffers behind a clock gate", "tree buffers, gated"),
        branch_row("Clock gates", "clock gates"),
        macro_row,
    ]
    list_table("Power by clock branch", ["Branch"] + header_runs, rows)

    # Print the hold buffers on scan hops
    def scan_row(label, key):
        return [label] + [power_cell(run["scan"][key]) if run["scan"] else "not traced, no netlist"
                          for run in runs]

    def hop_row(label, key):
        return [label] + [f"{run['scan']['hops'][key]:,}" if run["scan"] else "not traced, no netlist"
                          for run in runs]

    rows = [
        hop_row("Scan hops from a flop", "from a flop"),
        hop_row("Scan hops from a flop through hold buffers", "from a flop, with hold buffers"),
        scan_row("Hold buffers on scan hops", "on hops"),
        scan_row("Hold buffers on scan hops that drive only scan inputs", "scan only"),
        scan_row("Hold buffers between a scan input port and its first flop", "chain inputs"),
        scan_row("Hold buffers elsewhere", "elsewhere"),
        scan_row("Other buffers and inverters on scan hops", "other buffers on hops"),
    ]
    list_table("Hold buffers on scan hops", ["Buffers"] + header_runs, rows)

    # Print the registers on every clk edge by name
    for run in runs:
        groups = run["ungated"]
        total = sum(group[1] for group in groups.values())
        ranked = sorted(groups.items(), key=lambda item: item[1][1], reverse=True)
        rows = []
        for stem, (count, power, data_rate) in ranked[:args.groups]:
            rows.append([f"``{stem}``", f"{count:,}", f"{power * 1e3:.3f} mW",
                         f"{100 * power / total:.1f}%" if total else "none",
                         f"{data_rate / count / 1e6:.1f} M/s"])
        title = (f"Registers on every clk edge in {run['name']}, by name "
                 f"({min(args.groups, len(ranked))} of {len(ranked)} groups)")
        header = ["Register group", "Registers", "Power", "Share of these registers' power", "Mean D toggle rate"]
        list_table(title, header, rows, widths=[46, 10, 14, 14, 16])


if __name__ == "__main__":
    main()
