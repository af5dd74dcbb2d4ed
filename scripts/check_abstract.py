#!/usr/bin/env python3
# Abstract obstruction check

import argparse
import re
import sys
from decimal import Decimal

FULL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
BAND_LAYER = "M7"
GEOMETRY = {"POLYGON", "VIA", "PATH", "WIDTH"}


class CheckError(Exception):
    pass


def dbu(text, units):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        raise CheckError(f"{text} is off the {1 / Decimal(units)} um grid")
    return int(value)


def rect_of(tokens, units):
    x1, y1, x2, y2 = (dbu(t, units) for t in tokens)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def read_abstract(path, units):
    """Name, layout cell, size, signal pin shapes and obstructions by layer of the one macro of an abstract."""
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros, expected one")
    name, body = macros[0]
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)", body, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (Decimal(origin.group(1)) != 0 or Decimal(origin.group(2)) != 0):
        raise CheckError(f"macro {name} has ORIGIN {origin.group(1)} {origin.group(2)}, which this check does not read")
    outline = (0, 0, dbu(size.group(1), units), dbu(size.group(2), units))

    pins = []
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        for layer, rect in shapes(pin_body, f"pin {pin}", units):
            pins.append((pin, layer, rect))

    sections = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if len(sections) != 1:
        raise CheckError(f"macro {name} has {len(sections)} OBS sections, expected one")
    obstructions = {}
    for layer, rect in shapes(sections[0], "OBS", units):
        obstructions.setdefault(layer, []).append(rect)
    return name, foreign.group(1) if foreign else None, outline, pins, obstructions


def shapes(body, owner, units):
    """(layer, rectangle) of each RECT in the ports of a pin or in an OBS section; other geometry stops the check."""
    words = body.replace(";", " ; ").split()
    layer = None
    found = []
    index = 0
    while index < len(words):
        if words[index] in ("PORT", "END"):
            index += 1
            continue
        end = words.index(";", index)
        statement = words[index:end]
        index = end + 1
        if statement[0] == "LAYER":
            if len(statement) != 2:
                raise CheckError(f"{owner} has a layer option that this check does not read: {' '.join(statement)}")
            layer = statement[1]
        elif statement[0] == "RECT":
            if layer is None or len(statement) != 5:
                raise CheckError(f"{owner} has a RECT that this check does not read: {' '.join(statement)}")
            found.append((layer, rect_of(statement[1:], units)))
        elif statement[0] in GEOMETRY or owner == "OBS":
            raise CheckError(f"{owner} has {' '.join(statement)}, which this check does not read")
    return found


def read_bands(path, layer):
    """Units, outline and the blockages on one layer of a DEF, read up to the end of its blockages."""
    units = None
    outline = None
    bands = []
    section = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    if len(numbers) != 4:
                        raise CheckError(f"DIEAREA of {path} is not a rectangle")
                    outline = tuple(numbers)
                elif words[0] == "BLOCKAGES":
                    section = True
                continue
            if words[:2] == ["END", "BLOCKAGES"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if "LAYER" in statement and statement[statement.index("LAYER") + 1] == layer:
                if statement.count("RECT") != 1 or "POLYGON" in statement:
                    raise CheckError(f"a {layer} blockage of {path} is not one rectangle: {' '.join(statement)}")
                at = statement.index("RECT")
                numbers = [int(w) for w in statement[at + 1:at + 9] if re.fullmatch(r"-?\d+", w)]
                bands.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            statement = []
    if units is None or outline is None:
        raise CheckError(f"{path} has no UNITS or no DIEAREA")
    return units, outline, sorted(bands)


def wide_spacing(path, layers):
    """Largest spacing that each layer asks of a shape, from its SPACING rules and its spacing table, in microns."""
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    result = {}
    for layer in layers:
        match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
        if not match:
            raise CheckError(f"no LAYER {layer} in {path}")
        body = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", match.group(1))
        values = [Decimal(v) for v in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1)):
                values += [Decimal(v) for v in row.split()]
        if not values:
            raise CheckError(f"no spacing rule for {layer} in {path}")
        result[layer] = max(values)
    return result


def difference(base, cuts):
    """Rectangles that cover the union of base less the union of cuts, in horizontal slabs."""
    ys = sorted({y for rect in base + cuts for y in (rect[1], rect[3])})
    base = sorted(base, key=lambda rect: rect[1])
    cuts = sorted(cuts, key=lambda rect: rect[1])
    active_base, active_cuts = [], []
    next_base = next_cut = 0
    result = []
    open_pieces = {}
    for low, high in zip(ys, ys[1:]):
        while next_base < len(base) and base[next_base][1] <= low:
            active_base.append(base[next_base])
            next_base += 1
        while next_cut < len(cuts) and cuts[next_cut][1] <= low:
            active_cuts.append(cuts[next_cut])
            next_cut += 1
        active_base = [rect for rect in active_base if rect[3] > low]
        active_cuts = [rect for rect in active_cuts if rect[3] > low]
        pieces = subtract_intervals(merge_intervals([(r[0], r[2]) for r in active_base]),
                                    merge_intervals([(r[0], r[2]) for r in active_cuts]))
        for piece in [p for p in open_pieces if p not in pieces]:
            result.append((piece[0], open_pieces.pop(piece), piece[1], low))
        for piece in pieces:
            open_pieces.setdefault(piece, low)
    for piece, low in open_pieces.items():
        result.append((piece[0], low, piece[1], ys[-1]))
    return result


def merge_intervals(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


def subtract_intervals(intervals, cuts):
    result = []
    for start, end in intervals:
        for cut_start, cut_end in cuts:
            if cut_end <= start or cut_start >= end:
                continue
            if cut_start > start:
                result.append((start, cut_start))
            start = max(start, cut_end)
        if start < end:
            result.append((start, end))
    return result


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(rects):
    return sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)


def main():
    parser = argparse.ArgumentParser(description="Check that an abstract obstructs M1 to M6 over the whole block "
                                                 "and M7 outside the reserved bands, around open signal pins")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the outline and the bands")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the spacing around the pins")
    parser.add_argument("--bands", type=int, required=True, help="number of reserved bands expected")
    parser.add_argument("--cell", default="ccm", help="cell name that the macro and its layout cell must have")
    args = parser.parse_args()

    try:
        print(f"check_abstract: reading {args.def_file}")
        units, die, bands = read_bands(args.def_file, BAND_LAYER)
        if len(bands) != args.bands:
            raise CheckError(f"found {len(bands)} {BAND_LAYER} blockages as bands, expected {args.bands}")
        for band in bands:
            print(f"check_abstract: band x {band[0] / units:.3f} to {band[2] / units:.3f} um")
        print(f"check_abstract: reading {args.lef}")
        name, foreign, outline, pins, obstructions = read_abstract(args.lef, units)
        if outline != die:
            raise CheckError(f"macro {name} is {outline[2] / units} x {outline[3] / units} um, the DEF's die "
                             f"{die[0] / units} {die[1] / units} {die[2] / units} {die[3] / units}")
        layers = FULL_LAYERS + [BAND_LAYER]
        margins = {layer: dbu(str(value), units)
                   for layer, value in wide_spacing(args.tech_lef, layers).items()}
        print(f"check_abstract: macro {name}, {outline[2] / units} x {outline[3] / units} um, "
              f"{len(pins)} signal pin shapes")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"check_abstract: FAIL the check could not run: {error}")
        return 1

    # Hold the macro and the layout cell that it names to the hand-off cell
    if name != args.cell or foreign != args.cell:
        print(f"check_abstract: FAIL the abstract names the macro {name} with the layout cell {foreign}, "
              f"expected {args.cell}")
        return 1
    print(f"check_abstract: macro {name} and its layout cell {foreign} name the cell {args.cell}")

    # Openings that a pin may have on its own layer: its shape, grown by the wide spacing and kept in the outline
    openings = {}
    for pin, layer, rect in pins:
        if layer in margins:
            margin = margins[layer]
            opening = (max(rect[0] - margin, outline[0]), max(rect[1] - margin, outline[1]),
                       min(rect[2] + margin, outline[2]), min(rect[3] + margin, outline[3]))
            openings.setdefault(layer, []).append((pin, rect, opening))

    faults = []
    for layer in layers:
        rects = obstructions.get(layer, [])
        allowed = [opening for _, _, opening in openings.get(layer, [])]
        if layer == BAND_LAYER:
            allowed += bands
        missing = difference([outline], rects + allowed)
        blocked_pins = [pin for pin, _, opening in openings.get(layer, [])
                        if any(overlaps(opening, rect) for rect in rects)]
        in_bands = [rect for rect in rects if any(overlaps(rect, band) for band in bands)] \
            if layer == BAND_LAYER else []
        outside = difference(rects, [outline])
        status = "covered"
        if missing:
            faults.append(layer)
            status = f"{len(missing)} pieces uncovered ({area(missing) / units ** 2:.3f} um2)"
            for rect in missing[:10]:
                print(f"check_abstract: {layer} not obstructed at "
                      + " ".join(f"{value / units:.3f}" for value in rect))
        for pin in blocked_pins[:10]:
            print(f"check_abstract: {layer} obstruction within the opening of pin {pin}")
        for rect in in_bands[:10]:
            print(f"check_abstract: {layer} obstruction in a reserved band at "
                  + " ".join(f"{value / units:.3f}" for value in rect))
        for rect in outside[:10]:
            print(f"check_abstract: {layer} obstruction outside the outline at "
                  + " ".join(f"{value / units:.3f}" for value in rect))
        if blocked_pins or in_bands or outside:
            faults.append(layer)
        extent = "outside the bands" if layer == BAND_LAYER else "over the outline"
        print(f"check_abstract: {layer} {extent}: {status}, {len(rects)} rectangles, "
              f"{len(openings.get(layer, []))} pin openings, {len(blocked_pins)} pins obstructed"
              + (f", {len(in_bands)} rectangles in the bands" if layer == BAND_LAYER else ""))

    others = sorted({layer for _, layer, _ in pins} - set(layers))
    if others:
        print(f"check_abstract: FAIL signal pins on {', '.join(others)}, outside the layers that this check reads")
        return 1
    if faults:
        print(f"check_abstract: FAIL the obstructions of {', '.join(sorted(set(faults)))} are wrong")
        return 1
    print(f"check_abstract: PASS M1 to M6 obstructed over the whole outline and {BAND_LAYER} outside the "
          f"{len(bands)} bands, with {sum(len(v) for v in openings.values())} signal pins open on their own layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
