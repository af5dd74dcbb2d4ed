#!/usr/bin/env python3
# Reserved M7 band check

import argparse
import re
import sys

ROUTE_STARTS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "PINS", "SPECIALNETS", "NETS", "FILLS"}


class CheckError(Exception):
    pass


def read_lef(paths, layer):
    """Default width of the layer and the M7 shapes of the technology's vias, in microns."""
    width = None
    vias = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        match = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.M | re.S)
        if match:
            found = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(1), re.M)
            if found:
                width = float(found.group(1))
        for via in re.finditer(r"^VIA (\S+).*?$(.*?)^END \1\b", text, re.M | re.S):
            name, body = via.group(1), via.group(2)
            layers = re.findall(r"LAYER (\S+)\s*;", body)
            shapes = []
            current = None
            for token in re.finditer(r"LAYER (\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
                if token.group(1):
                    current = token.group(1)
                elif current == layer:
                    shapes.append(tuple(float(token.group(i)) for i in range(2, 6)))
            vias[name] = {"layers": layers, "shapes": shapes, "microns": True}
    if width is None:
        raise CheckError(f"no WIDTH for {layer} in {paths}")
    return width, vias


def statements(path):
    """Yield (section, tokens) for each statement of the sections that can hold metal."""
    section = None
    units = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                    yield "UNITS", [units]
                elif words[0] in SECTIONS and len(words) >= 2:
                    section = words[0]
                    yield "SECTION", [section]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                if buffer:
                    raise CheckError(f"{section} ends inside a statement")
                section = None
                continue
            buffer.extend(words)
            if buffer[-1] == ";":
                yield section, buffer
                buffer = []
    if section is not None:
        raise CheckError(f"{section} section never ends")


def via_from_def(tokens):
    """M7 shapes and layers of a via defined in the DEF, in database units."""
    name = tokens[1]
    fields = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            if key == "RECT":
                layer = tokens[index + 2]
                numbers = [int(t) for t in tokens[index + 3:index + 11] if t not in "()"]
                rects.append((layer, numbers))
                index += 11
                continue
            if key == "POLYGON":
                layer = tokens[index + 2]
                end = index + 3
                points = []
                while end < len(tokens) and tokens[end] not in ("+", ";"):
                    if tokens[end] not in "()":
                        points.append(int(tokens[end]))
                    end += 1
                xs, ys = points[0::2], points[1::2]
                rects.append((layer, [min(xs), min(ys), max(xs), max(ys)]))
                index = end
                continue
            values = []
            end = index + 2
            while end < len(tokens) and tokens[end] not in ("+", ";"):
                values.append(tokens[end])
                end += 1
            fields[key] = values
            index = end
            continue
        index += 1
    if "LAYERS" in fields:
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
        space_x, space_y = (int(v) for v in fields["CUTSPACING"])
        rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
        origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
        half_w = (columns * cut_x + (columns - 1) * space_x) / 2
        half_h = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes = []
        for layer, enc_x, enc_y, off_x, off_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                  (top, top_x, top_y, offsets[2], offsets[3])):
            rects.append((layer, [origin_x + off_x - half_w - enc_x, origin_y + off_y - half_h - enc_y,
                                  origin_x + off_x + half_w + enc_x, origin_y + off_y + half_h + enc_y]))
        layers = [bottom, cut, top]
    else:
        layers = sorted({layer for layer, _ in rects})
    return name, layers, rects


def transform(rect, origin, orientation):
    """Place a pin's rectangle, given relative to its pin, at the pin's location and orientation."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (-x, -y)
        elif orientation == "E":
            point = (y, -x)
        elif orientation == "W":
            point = (-y, x)
        elif orientation == "FN":
            point = (-x, y)
        elif orientation == "FS":
            point = (x, -y)
        elif orientation == "FE":
            point = (y, x)
        else:
            point = (-y, -x)
        turned.append(point)
    xs = [p[0] + origin[0] for p in turned]
    ys = [p[1] + origin[1] for p in turned]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(description="Check that nothing of the block lies in the reserved M7 bands")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for widths and vias")
    parser.add_argument("--bands", type=int, required=True, help="number of reserved bands expected")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()
    layer = args.layer

    try:
        print(f"check_m7_bands: reading {', '.join(args.lef)}")
        default_width, vias = read_lef(args.lef, layer)
        print(f"check_m7_bands: reading {args.def_file}")
        units = None
        bands = []
        widths = {}
        shapes = []
        counts = {"wires": 0, "vias": 0, "pins": 0, "fills": 0}
        seen = set()
        for section, tokens in statements(args.def_file):
            if section == "UNITS":
                units = tokens[0]
                for via in vias.values():
                    if via.pop("microns", False):
                        via["shapes"] = [tuple(v * units for v in rect) for rect in via["shapes"]]
                continue
            if section == "SECTION":
                seen.add(tokens[0])
                continue
            if units is None:
                raise CheckError("no UNITS line before the sections")
            if section == "VIAS":
                name, layers, rects = via_from_def(tokens)
                vias[name] = {"layers": layers, "shapes": [tuple(r) for l, r in rects if l == layer]}
            elif section == "NONDEFAULTRULES":
                rule = tokens[1]
                for index, token in enumerate(tokens):
                    if token == "LAYER" and tokens[index + 1] == layer and "WIDTH" in tokens[index:index + 4]:
                        widths[rule] = int(tokens[tokens.index("WIDTH", index) + 1])
            elif section == "BLOCKAGES":
                if "LAYER" in tokens and tokens[tokens.index("LAYER") + 1] == layer and "RECT" in tokens:
                    at = tokens.index("RECT")
                    numbers = [int(t) for t in tokens[at + 1:at + 9] if t not in "()"]
                    bands.append(tuple(numbers))
            elif section == "FILLS":
                if tokens[1] == "VIA":
                    raise CheckError("via fill is not read by this check")
                if "LAYER" in tokens and tokens[tokens.index("LAYER") + 1] == layer:
                    for index, token in enumerate(tokens):
                        if token == "RECT":
                            numbers = [int(t) for t in tokens[index + 1:index + 9] if t not in "()"]
                            shapes.append(("fill", tuple(numbers)))
                            counts["fills"] += 1
            elif section == "PINS":
                pin = tokens[1]
                pending = []
                for index, token in enumerate(tokens):
                    if token == "LAYER":
                        start = tokens.index("(", index)
                        numbers = [int(t) for t in tokens[start:start + 8] if re.fullmatch(r"-?\d+", t)]
                        if tokens[index + 1] == layer:
                            pending.append(tuple(numbers))
                    elif token in ("POLYGON", "VIA") and tokens[index + 1] == layer:
                        raise CheckError(f"pin {pin} has a {token.lower()} on {layer}, which this check does not read")
                    elif token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                        origin = (int(tokens[index + 2]), int(tokens[index + 3]))
                        for rect in pending:
                            shapes.append((f"pin {pin}", transform(rect, origin, tokens[index + 5])))
                            counts["pins"] += 1
                        pending = []
                if pending:
                    raise CheckError(f"pin {pin} on {layer} is not placed")
            elif section in ("NETS", "SPECIALNETS"):
                read_net(tokens, section == "SPECIALNETS", layer, default_width * units, widths, vias, shapes, counts)

        for needed in ("NETS", "SPECIALNETS", "BLOCKAGES"):
            if needed not in seen:
                raise CheckError(f"the DEF has no {needed} section")
        if len(bands) != args.bands:
            raise CheckError(f"found {len(bands)} {layer} blockages as bands, expected {args.bands}")
        bands.sort()
        for band in bands:
            print(f"check_m7_bands: band x {band[0] / units:.3f} to {band[2] / units:.3f} um")
        print(f"check_m7_bands: {counts['wires']} wire pieces, {counts['vias']} vias, {counts['pins']} pin shapes "
              f"and {counts['fills']} fill shapes on {layer}")
        if counts["wires"] + counts["vias"] == 0:
            raise CheckError(f"no wire or via on {layer} at all, which a routed block with {layer} straps must have")
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_m7_bands: FAIL the check could not run: {error}")
        return 1

    inside = []
    for owner, (x1, y1, x2, y2) in shapes:
        for bx1, by1, bx2, by2 in bands:
            if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                inside.append((owner, (x1, y1, x2, y2)))
                break
    if inside:
        for owner, rect in inside[:20]:
            print(f"check_m7_bands: in a band: {owner} at "
                  + " ".join(f"{value / units:.3f}" for value in rect))
        print(f"check_m7_bands: FAIL {len(inside)} shapes on {layer} lie in the reserved bands")
        return 1
    print(f"check_m7_bands: PASS no shape on {layer} in the {len(bands)} reserved bands")
    return 0


def read_net(tokens, special, layer, default_width, widths, vias, shapes, counts):
    """Collect the M7 shapes of one net's wiring."""
    net = tokens[1]
    rule_width = default_width
    if "NONDEFAULTRULE" in tokens:
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
        rule_width = max(default_width, widths.get(rule, default_width))
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 2 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
            # Special wiring given as shapes
            kind, current = tokens[index + 1], tokens[index + 2]
            end = index + 3
            points = []
            while end < len(tokens) and tokens[end] not in ("+", ";") and tokens[end] not in ROUTE_STARTS:
                if tokens[end] == "MASK":
                    end += 2
                    continue
                if re.fullmatch(r"-?\d+", tokens[end]):
                    points.append(int(tokens[end]))
                end += 1
            if current == layer:
                xs, ys = points[0::2], points[1::2]
                shapes.append((f"{kind.lower()} of {net}", (min(xs), min(ys), max(xs), max(ys))))
                counts["wires"] += 1
            index = end
            continue
        if tokens[index] not in ROUTE_STARTS:
            index += 1
            continue
        if tokens[index] == "SHIELD":
            index += 1
        current = tokens[index + 1]
        index += 2
        width = rule_width
        if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            width = int(tokens[index])
            index += 1
        last = None
        while index < len(tokens) and tokens[index] not in ROUTE_STARTS and tokens[index] != ";":
            token = tokens[index]
            if token == "+":
                # Options of the piece, such as SHAPE STRIPE, STYLE or MASK, or the end of the wiring
                if tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                break
            if token == "(":
                x = tokens[index + 1]
                y = tokens[index + 2]
                close = tokens.index(")", index)
                extension = tokens[index + 3] if close == index + 4 else None
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and current == layer:
                    half = width / 2
                    end = half if extension is None else int(extension)
                    x1, x2 = sorted((last[0], point[0]))
                    y1, y2 = sorted((last[1], point[1]))
                    if x1 == x2:
                        rect = (x1 - half, y1 - end, x2 + half, y2 + end)
                    else:
                        rect = (x1 - end, y1 - half, x2 + end, y2 + half)
                    shapes.append((f"wire of {net}", rect))
                    counts["wires"] += 1
                last = point
                index = close + 1
                continue
            if token == "RECT":
                numbers = [int(t) for t in tokens[index + 1:index + 7] if t not in "()"]
                if current == layer and last is not None:
                    shapes.append((f"patch of {net}", (last[0] + numbers[0], last[1] + numbers[1],
                                                       last[0] + numbers[2], last[1] + numbers[3])))
                    counts["wires"] += 1
                index += 7
                continue
            if token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if token == "TAPER":
                index += 1
                continue
            if token == "VIRTUAL":
                last = (int(tokens[index + 2]), int(tokens[index + 3]))
                index += 5
                continue
            if token in ("DO", "BY", "STEP"):
                raise CheckError(f"via arrays (DO ... BY) in net {net} are not read by this check")
            if token in ORIENTATIONS:
                raise CheckError(f"rotated via in net {net} is not read by this check")
            if token not in vias:
                raise CheckError(f"net {net} uses via {token}, defined neither in the DEF nor in the LEF")
            if last is None:
                raise CheckError(f"via {token} of net {net} has no point")
            via = vias[token]
            for x1, y1, x2, y2 in via["shapes"]:
                shapes.append((f"via {token} of {net}", (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
                counts["vias"] += 1
            if current in via["layers"]:
                metals = [name for name in via["layers"] if name != current and not name.startswith("V")]
                if metals:
                    current = metals[-1] if via["layers"].index(current) == 0 else metals[0]
            index += 1


if __name__ == "__main__":
    sys.exit(main())
