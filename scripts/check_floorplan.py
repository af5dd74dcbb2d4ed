#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import os
import re
import sys

RESULTS = []


def report(item, passed, detail):
    RESULTS.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}", flush=True)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) ([^\s{\[]+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            match = re.match(r"^set (\w+) \{([^{}]*)\}\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    lefs = re.findall(r"\blef ([\w.]+\.lef)\]", open(path).read())
    settings["lef_files"] = lefs + [settings["macro_master"] + ".lef"]
    return settings


def read_lef_sizes(files):
    sizes = {}
    for path in files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_outputs(files):
    """Output pins of each cell, as {master: set of pin names}."""
    outputs = {}
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                    outputs[macro].add(pin)
    return outputs


def def_sections(path):
    """Split a DEF into its header statements and named sections of statements."""
    text = open(path).read()
    sections = {}
    header = []
    current = None
    for statement in re.split(r";\s*\n", text):
        words = statement.split()
        if not words:
            continue
        # A section's END shares a statement with what follows it, also after sections that are not kept
        if words[0] == "END" and len(words) > 1 and (words[1] == current or current is None):
            current = None
            words = words[2:]
            if not words:
                continue
        if current:
            sections[current].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS", "REGIONS", "GROUPS"):
            current = words[0]
            sections[current] = []
        else:
            header.append(words)
    return header, sections


class Layout:
    def __init__(self, path):
        self.header, self.sections = def_sections(path)
        self.dbu = 1000.0
        self.rows = []
        self.tracks = {}
        for words in self.header:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                self.die = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                self.rows.append((x, y, x + count * step, words[2]))
            elif words[0] == "TRACKS":
                self.tracks[(words[1], words[-1])] = (int(words[2]), int(words[4]), int(words[6]))
        self.components = []
        for words in self.sections.get("COMPONENTS", []):
            entry = {"name": words[1].replace("\\", ""), "master": words[2], "placed": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["placed"] = (int(words[index + 2]), int(words[index + 3]))
                    entry["orient"] = words[index + 5]
            self.components.append(entry)
        self.pins = []
        for words in self.sections.get("PINS", []):
            entry = {"name": words[1], "layer": None, "rect": None, "at": None,
                     "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                     "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"}
            for index, word in enumerate(words):
                if word == "LAYER":
                    entry["layer"] = words[index + 1]
                    entry["rect"] = [int(words[index + k]) for k in (3, 4, 7, 8)]
                elif word in ("PLACED", "FIXED"):
                    entry["at"] = (int(words[index + 2]), int(words[index + 3]))
            self.pins.append(entry)

        self.nets = {}
        for words in self.sections.get("NETS", []):
            connections = []
            for index, word in enumerate(words[:-3]):
                if word == "(" and words[index + 3] == ")":
                    connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            self.nets[words[1].replace("\\", "")] = connections

    def um(self, value):
        return value / self.dbu


def wire_rects(layout, section, widths):
    """Rectangles of routed wires and vias, as (net, layer, x1, y1, x2, y2)."""
    vias = {}
    for words in layout.sections.get("VIAS", []):
        name = words[1]
        text = " ".join(words)
        rects = re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        shapes = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in rects]
        rule = re.search(r"CUTSIZE (\d+) (\d+) .*LAYERS (\S+) \S+ (\S+) .*CUTSPACING (\d+) (\d+) .*"
                         r"ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*ROWCOL (\d+) (\d+)", text)
        if rule:
            cx, cy, bottom, top, sx, sy, bx, by, tx, ty, rows, cols = rule.groups()
            cx, cy, sx, sy, bx, by, tx, ty, rows, cols = map(int, (cx, cy, sx, sy, bx, by, tx, ty, rows, cols))
            half_x = (cols * cx + (cols - 1) * sx) // 2
            half_y = (rows * cy + (rows - 1) * sy) // 2
            shapes.append((bottom, -half_x - bx, -half_y - by, half_x + bx, half_y + by))
            shapes.append((top, -half_x - tx, -half_y - ty, half_x + tx, half_y + ty))
        vias[name] = shapes
    found = []
    for words in layout.sections.get(section, []):
        net = words[1]
        layer = None
        width = 0
        last = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layer = words[index + 1]
                last = None
                if section == "SPECIALNETS" and re.fullmatch(r"\d+", words[index + 2]):
                    width = int(words[index + 2])
                else:
                    width = widths.get(layer, 0)
                index += 2
                continue
            # A patch is a rectangle relative to the last point, and a virtual point joins no wire to the last one
            if word == "RECT" and layer and last is not None and index + 6 < len(words):
                dx1, dy1, dx2, dy2 = (int(w) for w in words[index + 2:index + 6])
                found.append((net, layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
                continue
            if word == "VIRTUAL" and index + 4 < len(words):
                last = (int(words[index + 2]), int(words[index + 3]))
                index += 5
                continue
            if word == "(" and layer:
                x = words[index + 1]
                y = words[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    half = width // 2
                    found.append((net, layer, min(last[0], x) - half, min(last[1], y) - half,
                                  max(last[0], x) + half, max(last[1], y) + half))
                last = (x, y)
                index += 4
                continue
            if word in vias and last is not None:
                for via_layer, x1, y1, x2, y2 in vias[word]:
                    found.append((net, via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
            index += 1
    return found


PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")


class Netlist:
    """Connectivity of a DEF, with each pin's net and each net's driver."""

    def __init__(self, layout, outputs):
        self.master = {c["name"]: c["master"] for c in layout.components}
        port_outputs = {p["name"].replace("\\", "") for p in layout.pins if p["direction"] == "OUTPUT"}
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in layout.nets.items():
            self.loads[net] = []
            for comp, pin in connections:
                self.net_of[(comp, pin)] = net
                if comp == "PIN":
                    if pin in port_outputs:
                        self.loads[net].append((comp, pin))
                    else:
                        self.driver[net] = (comp, pin)
                elif pin in outputs.get(self.master.get(comp, ""), ()):
                    self.driver[net] = (comp, pin)
                else:
                    self.loads[net].append((comp, pin))

    def input_of(self, comp):
        """The net at a pass-through cell's input."""
        for pin in ("A", "CLK"):
            if (comp, pin) in self.net_of:
                return self.net_of[(comp, pin)]
        return None

    def scan_loads(self, net):
        """Scan inputs, lockup latch inputs and ports reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in self.loads.get(current, []):
                master = self.master.get(comp, "")
                if comp == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((comp, pin))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((comp, pin))
                elif LOCKUP.match(master) and pin == "D":
                    found.append((comp, pin))
                elif PASS_THROUGH.match(master):
                    output = self.net_of.get((comp, "Y"))
                    if output:
                        pending.append(output)
        return found

    def clock_domain(self, comp, divider_gate, clock_port):
        net = self.net_of.get((comp, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return "clk" if pin == clock_port else None
            if source == divider_gate:
                return "ctl_clk"
            net = self.input_of(source)
        return None

    def samples_port(self, comp, ports):
        """Whether a flop's D comes from one of the ports, through buffers only."""
        net = self.net_of.get((comp, "D"))
        for _ in range(16):
            if net is None or net not in self.driver:
                return False
            source, pin = self.driver[net]
            if source == "PIN":
                return pin in ports
            if not PASS_THROUGH.match(self.master.get(source, "")):
                return False
            net = self.input_of(source)
        return False


def read_chain_file(path):
    """Chains as written by the stitch, {index: [flop names]}."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = []
            elif current is not None and len(words) == 1:
                chains[current].append(words[0])
            else:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    return chains


def check_chains(layout, outputs, settings, chain_file=None):
    netlist = Netlist(layout, outputs)
    count = int(settings["scan_chain_count"])
    divider_gate = settings["divider_gate"]
    clock_port = settings["clock_port"]
    reset_ports = set(re.findall(r"\w+", settings.get("reset_ports", "")))
    flops = {name for name, master in netlist.master.items() if SCAN_FLOP.match(master)}
    placed = {}
    traced = {}
    broken = []
    ends = []
    mixed = []
    lengths = []
    for index in range(count):
        port = f"scan_in[{index}]"
        net = netlist.net_of.get(("PIN", port))
        chain = []
        domains = []
        while True:
            loads = netlist.scan_loads(net) if net else []
            if len(loads) != 1:
                broken.append(f"chain {index} after {chain[-1] if chain else port}: {len(loads)} scan loads")
                break
            comp, pin = loads[0]
            if comp == "PIN":
                if pin != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends at {pin}")
                break
            if comp in placed or len(chain) > len(flops):
                broken.append(f"chain {index} meets {comp} twice")
                break
            if SCAN_FLOP.match(netlist.master[comp]):
                placed[comp] = index
                chain.append(comp)
                domain = netlist.clock_domain(comp, divider_gate, clock_port)
                if domain is None:
                    broken.append(f"chain {index}: clock of {comp} not traced")
                if domains and domains[-1] not in (domain, "lockup"):
                    mixed.append(f"chain {index}: {domains[-1]} to {domain} at {comp} without a lockup latch")
                domains.append(domain)
                net = netlist.net_of.get((comp, "QN"))
            else:
                domains.append("lockup")
                net = netlist.net_of.get((comp, "Q"))
        if chain and netlist.samples_port(chain[-1], reset_ports):
            ends.append(f"chain {index} ends on {chain[-1]}")
        names = sorted({d for d in domains if d != "lockup"})
        lengths.append(len(chain))
        traced[index] = chain
        print(f"      chain {index}: {len(chain)} flops on {', '.join(map(str, names)) or 'no clock'}", flush=True)

    report("scan chains", not broken and len(lengths) == count,
           f"{count} chains from scan_in to scan_out, {min(lengths)} to {max(lengths)} flops"
           if not broken else f"{len(broken)} faults, first {broken[:3]}")
    missing = sorted(flops - set(placed))
    report("every scan flop on one chain", not missing and len(placed) == len(flops),
           f"{len(placed)} of {len(flops)} scan flops" + (f", first missing {missing[:3]}" if missing else ""))
    report("chain ends", not ends and not broken,
           "; ".join(ends) if ends else "chains broken, ends not judged" if broken
           else "no chain ends on a synchronizer's first stage")
    report("clock domains in chains", not mixed and not broken,
           f"{len(mixed)} changes, first {mixed[:2]}" if mixed else "chains broken, not judged" if broken
           else "no chain changes clock without a lockup latch")
    if chain_file:
        written = read_chain_file(chain_file)
        differ = [index for index in range(count) if written.get(index) != traced.get(index)]
        report("chain order file", not differ and len(written) == count,
               f"{chain_file} lists the traced order of all {count} chains" if not differ
               else f"chains {differ[:4]} differ from {chain_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--chains", help="chain order written by the stitch, to compare with the traced chains")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in settings["lef_files"]])
    print(f"reading {args.placed} and {args.floorplan_def}", flush=True)
    placed = Layout(args.placed)
    start = Layout(args.floorplan_def)
    um = placed.um
    macro_master = settings["macro_master"]

    # Utilization at the floorplan stage
    core_area = sum(start.um(x2 - x1) * 0.27 for x1, _, x2, _ in start.rows)
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in start.components)
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    utilization = cell_area / core_area
    report("floorplan utilization", abs(utilization - target) <= tolerance,
           f"{100 * utilization:.1f}% against {100 * target:.0f}% +/- {100 * tolerance:.0f} points "
           f"({cell_area:.0f} of {core_area:.0f} um2)")
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed.components)
    print(f"      placed utilization {100 * placed_area / core_area:.1f}% with taps and repair cells", flush=True)

    # Die aspect
    width = um(placed.die[2] - placed.die[0])
    height = um(placed.die[3] - placed.die[1])
    aspect = float(settings["aspect_ratio"])
    aspect_tolerance = float(settings["aspect_tolerance"])
    report("die aspect", abs(width / height - aspect) <= aspect * aspect_tolerance,
           f"{width:.3f} x {height:.3f} um, {width / height:.3f}:1 against {aspect}:1 +/- {100 * aspect_tolerance:.0f}%")

    # Macro row
    core_top = max(y for _, y, _, _ in start.rows) + round(0.27 * placed.dbu)
    macros = {}
    for component in placed.components:
        match = re.search(r"g_bank\[(\d+)\]\.u_bank[./]u_ram$", component["name"])
        if component["master"] == macro_master and match:
            macros[int(match.group(1))] = component
    macro_width, macro_height = (round(v * placed.dbu) for v in sizes[macro_master])
    report("macro count", sorted(macros) == list(range(8)), f"banks {sorted(macros)}")
    if sorted(macros) != list(range(8)):
        return finish()
    wrong = [f"bank {b} {m['orient']}" for b, m in macros.items() if m["orient"] != ("FN" if b % 2 == 0 else "N")]
    report("macro orientation", not wrong, "even banks MY, odd banks R0" if not wrong else ", ".join(wrong))
    rows = {m["placed"][1] for m in macros.values()}
    flush = all(m["placed"][1] + macro_height == core_top for m in macros.values())
    report("macro row at the north edge", len(rows) == 1 and flush,
           f"bottom {um(min(rows)):.3f} um, top {um(min(rows) + macro_height):.3f} um, core top {um(core_top):.3f} um")
    channels = []
    for channel in range(4):
        left = macros[2 * channel]["placed"][0]
        right = macros[2 * channel + 1]["placed"][0]
        channels.append(um(right - left - macro_width))
    report("pin channels", all(10.0 <= w <= 15.0 for w in channels),
           "widths " + ", ".join(f"{w:.3f}" for w in channels) + " um (10 to 15)")
    m4_offset, m4_step = placed.tracks[("Y", "M4")][0], placed.tracks[("Y", "M4")][2]
    off_track = [b for b, m in macros.items() if (m["placed"][1] + 60 - m4_offset) % m4_step]
    inside = all(placed.die[0] <= m["placed"][0] and m["placed"][0] + macro_width <= placed.die[2] for m in macros.values())
    report("macros on the M4 tracks and inside the die", not off_track and inside,
           "pins on tracks" if not off_track else f"banks {off_track} off the tracks")

    # Keep-outs around the macros
    halo_x = round(float(settings["macro_halo_x"]) * placed.dbu)
    halo_y = round(float(settings["macro_halo_y"]) * placed.dbu)
    boxes = [(m["placed"][0] - halo_x, m["placed"][1] - halo_y,
              m["placed"][0] + macro_width + halo_x, m["placed"][1] + macro_height + halo_y) for m in macros.values()]
    intruders = []
    for component in placed.components:
        if component["master"] == macro_master or component["placed"] is None:
            continue
        x, y = component["placed"]
        w, h = (round(v * placed.dbu) for v in sizes[component["master"]])
        if any(x < b[2] and b[0] < x + w and y < b[3] and b[1] < y + h for b in boxes):
            intruders.append(component["name"])
    report("macro keep-outs", not intruders,
           f"no cell within {settings['macro_halo_x']} um (x) and {settings['macro_halo_y']} um (y) of a macro"
           if not intruders else f"{len(intruders)} cells inside, first {intruders[:3]}")

    # Pin sides
    band_top = min(m["placed"][1] for m in macros.values())
    misplaced = []
    signal_pins = [p for p in placed.pins if p["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        if pin["at"] is None:
            misplaced.append(pin["name"] + " unplaced")
            continue
        x, y = pin["at"]
        name = pin["name"]
        if name.startswith("s_axis_"):
            good = pin["rect"][0] + x == placed.die[0] and y < band_top
        elif name.startswith("m_axis_"):
            good = pin["rect"][2] + x == placed.die[2] and y < band_top
        else:
            good = pin["rect"][1] + y == placed.die[1]
        if not good:
            misplaced.append(name)
    report("pin sides", not misplaced and signal_pins,
           f"{len(signal_pins)} pins: s_axis_* west, m_axis_* east, the rest south, below the macro row"
           if not misplaced else f"{len(misplaced)} misplaced, first {misplaced[:4]}")

    # Scan flops
    plain = [c["name"] for c in placed.components if c["master"].startswith("DFF")]
    scan = [c for c in placed.components if c["master"].startswith("SDF")]
    report("scan flops", not plain and scan,
           f"{len(scan)} scan flops, {len(plain)} plain flops" + (f", first {plain[:3]}" if plain else ""))

    # Scan chains
    outputs = read_lef_outputs([os.path.join(lef_dir, name) for name in settings["lef_files"]])
    check_chains(placed, outputs, settings, args.chains)

    # Routing layers
    layer_number = lambda name: int(name[1:]) if re.fullmatch(r"M\d+", name) else 0
    top = settings.get("top_signal_layer", "")
    low, high = settings.get("signal_layers", "M0-M0").split("-")
    signal_wires = wire_rects(placed, "NETS", {})
    above = [w for w in signal_wires if layer_number(w[1]) > 7]
    pins_above = [p["name"] for p in signal_pins if layer_number(p["layer"] or "M0") > 7]
    good = top == "M7" and 1 <= layer_number(low) and layer_number(high) <= 7 and not above and not pins_above
    report("signal layers", good,
           f"settings {low} to {high}, top {top}; {len(signal_wires)} signal wire shapes, "
           f"{len(above)} above M7, {len(pins_above)} pins above M7")

    # Reserved M7 bands
    first, count, step = placed.tracks[("X", "M7")]
    tracks = [first + k * step for k in range(count)]
    bands = []
    for words in placed.sections.get("BLOCKAGES", []):
        text = " ".join(words)
        match = re.search(r"LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            bands.append(tuple(int(v) for v in match.groups()))
    bands.sort()
    if len(bands) < 2:
        report("reserved M7 bands", False, f"{len(bands)} M7 routing blockages found")
        return finish()
    covered = [sum(1 for t in tracks if b[0] < t < b[2]) for b in bands]
    full_height = all(b[1] <= placed.die[1] and b[3] >= placed.die[3] for b in bands)
    centres = [(b[0] + b[2]) / 2 for b in bands]
    spacing = [b - a for a, b in zip(centres, centres[1:])]
    even = max(spacing) - min(spacing) <= 2 * step
    expected = count / 3
    report("reserved M7 bands", sum(covered) == expected and len(bands) == int(settings["m7_band_count"])
           and full_height and even and max(covered) - min(covered) <= 1,
           f"{len(bands)} bands of {min(covered)} to {max(covered)} tracks, {sum(covered)} of {count} M7 tracks "
           f"(a third is {expected:g}), centres {um(min(spacing)):.3f} to {um(max(spacing)):.3f} um apart")
    widths = {"M7": 32}
    shapes = wire_rects(placed, "SPECIALNETS", widths) + signal_wires
    inside = [s for s in shapes if s[1] in ("M7", "V6", "V7") and any(s[2] < b[2] and b[0] < s[4] for b in bands)]
    pins_inside = [p["name"] for p in placed.pins if p["layer"] == "M7"
                   and any(b[0] < p["at"][0] < b[2] for b in bands)]
    m7_shapes = sum(1 for s in shapes if s[1] == "M7")
    outside = m7_shapes - sum(1 for s in inside if s[1] == "M7")
    report("nothing in the M7 bands", not inside and not pins_inside and m7_shapes > 0,
           f"{outside} M7 shapes outside the bands, {len(inside)} shapes and {len(pins_inside)} pins inside"
           + (f", first {inside[0][:2]} at x {um(inside[0][2]):.3f} um" if inside else ""))
    return finish()


def finish():
    failed = RESULTS.count(False)
    print(f"{len(RESULTS) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  the check could not run: {error!r}", flush=True)
        sys.exit(1)
