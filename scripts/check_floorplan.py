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
        if words[0] == "END" and current and len(words) > 1 and words[1] == current:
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
                     "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
            for index, word in enumerate(words):
                if word == "LAYER":
                    entry["layer"] = words[index + 1]
                    entry["rect"] = [int(words[index + k]) for k in (3, 4, 7, 8)]
                elif word in ("PLACED", "FIXED"):
                    entry["at"] = (int(words[index + 2]), int(words[index + 3]))
            self.pins.append(entry)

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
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
