#!/usr/bin/env python3
# Layout picture

import argparse
import fnmatch
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 3
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BACKGROUND = (1.0, 1.0, 1.0)
CORE = (0.95, 0.95, 0.94)
ROWS = (0.87, 0.91, 0.88)
CELLS = (0.29, 0.55, 0.47)
WIRES = (0.15, 0.15, 0.2)
MACRO = (0.22, 0.27, 0.4)
MACRO_EDGE = (0.6, 0.65, 0.78)
MACRO_PINS = (0.96, 0.66, 0.2)
BANDS = (0.78, 0.16, 0.3)
PINS = (0.88, 0.42, 0.05)
OUTLINE = (0.2, 0.2, 0.2)
MARKED = (0.05, 0.35, 0.85)


class DrawError(Exception):
    pass


def read_lef(paths):
    """Size of every macro and, for blocks, the side of their signal pins, in microns."""
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise DrawError(f"{name} in {path} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            side = None
            if re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
                centres = []
                for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
                    if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                        continue
                    for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                        x1, y1, x2, y2 = (float(value) for value in rect.groups())
                        centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
                if centres:
                    x, y = np.mean(centres, axis=0)
                    distances = {"W": x, "E": width - x, "S": y, "N": height - y}
                    side = min(distances, key=distances.get)
            masters[name] = (width, height, side)
    if not masters:
        raise DrawError("no MACRO in the LEF files")
    return masters


def flip_side(side, orientation):
    """Side of a block's pins after DEF orientation N, S, FN or FS."""
    if side is None:
        return None
    mirror_x = {"W": "E", "E": "W", "S": "S", "N": "N"}
    mirror_y = {"S": "N", "N": "S", "W": "W", "E": "E"}
    if orientation in ("S", "FN"):
        side = mirror_x[side]
    if orientation in ("S", "FS"):
        side = mirror_y[side]
    return side


def read_def(path, masters):
    """Outline, rows, cells, macros, pins, M7 blockages and signal wire segments, in microns."""
    design = {"rows": [], "cells": [], "names": [], "macros": [], "pins": [], "bands": [], "segments": []}
    units = None
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = tuple(number / units for number in numbers[:4])
                elif words[0] == "ROW":
                    x, y = float(words[3]) / units, float(words[4]) / units
                    count = int(words[words.index("DO") + 1])
                    step = float(words[words.index("STEP") + 1]) / units
                    design["rows"].append((x, y, x + count * step, y))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            take_statement(design, section, statement, masters, units)
            statement = []
    if units is None or "die" not in design:
        raise DrawError(f"{path} has no UNITS or DIEAREA")
    if not design["rows"]:
        raise DrawError(f"{path} has no ROW")
    return design


def take_statement(design, section, words, masters, units):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        if "(" not in words:
            return
        at = words.index("(")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        orientation = words[at + 4]
        if master not in masters:
            raise DrawError(f"component {name} has master {master}, which no LEF file gives")
        width, height, side = masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if side is not None:
            design["macros"].append((box, flip_side(side, orientation)))
        elif not PHYSICAL.match(master):
            design["cells"].append(box)
            design["names"].append(name.replace("\\", ""))
    elif section == "PINS":
        if "SPECIAL" in words or "LAYER" not in words:
            return
        layer = words.index("LAYER")
        x1, y1, x2, y2 = (float(words[i]) / units for i in (layer + 3, layer + 4, layer + 7, layer + 8))
        placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not placed:
            return
        x, y = float(words[placed[0] + 2]) / units, float(words[placed[0] + 3]) / units
        design["pins"].append((x + x1, y + y1, x + x2, y + y2))
    elif section == "BLOCKAGES":
        if "LAYER" in words and words[words.index("LAYER") + 1] == "M7" and "RECT" in words:
            rect = words.index("RECT")
            x1, y1, x2, y2 = (float(words[i]) / units for i in (rect + 2, rect + 3, rect + 6, rect + 7))
            design["bands"].append((x1, y1, x2, y2))
    elif section == "NETS":
        take_wires(design["segments"], words, units)


def take_wires(segments, words, units):
    """Add each straight piece of a net's routing, skipping vias and patches."""
    i = 0
    while i < len(words):
        if words[i] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            i += 1
            continue
        i += 2
        last = None
        while i < len(words) and words[i] not in ("NEW", ";", "+"):
            if words[i] == "RECT":
                i += 6
                continue
            if words[i] != "(":
                i += 1
                continue
            end = words.index(")", i)
            x = last[0] if words[i + 1] == "*" else float(words[i + 1]) / units
            y = last[1] if words[i + 2] == "*" else float(words[i + 2]) / units
            if last is not None:
                segments.append((last[0], last[1], x, y))
            last = (x, y)
            i = end + 1


class Canvas:
    """An RGB picture drawn at SCALE times its size, for smooth edges once reduced."""

    def __init__(self, die, width, margin):
        self.die = die
        self.unit = width / 420
        self.margin = margin
        self.span_x = die[2] - die[0] + 2 * margin
        self.span_y = die[3] - die[1] + 2 * margin
        self.width = width * SCALE
        self.height = int(round(self.span_y / self.span_x * width)) * SCALE
        self.pixel = self.span_x / self.width
        self.image = np.empty((self.height, self.width, 3))
        self.image[:] = BACKGROUND

    def columns(self, x1, x2):
        left = int(np.floor((x1 - self.die[0] + self.margin) / self.pixel))
        right = int(np.ceil((x2 - self.die[0] + self.margin) / self.pixel))
        return max(0, left), min(self.width, max(right, left + 1))

    def lines(self, y1, y2):
        top = int(np.floor((self.die[3] + self.margin - y2) / self.pixel))
        bottom = int(np.ceil((self.die[3] + self.margin - y1) / self.pixel))
        return max(0, top), min(self.height, max(bottom, top + 1))

    def mask(self, boxes, grow=0.0):
        """Pixels covered by any of the boxes, grown by a number of output pixels."""
        covered = np.zeros((self.height, self.width), dtype=bool)
        extra = grow * self.unit * SCALE * self.pixel
        for x1, y1, x2, y2 in boxes:
            c1, c2 = self.columns(x1 - extra, x2 + extra)
            r1, r2 = self.lines(y1 - extra, y2 + extra)
            covered[r1:r2, c1:c2] = True
        return covered

    def paint(self, mask, colour, alpha=1.0):
        weight = (mask.astype(float) * alpha)[:, :, None]
        self.image = self.image * (1 - weight) + np.array(colour) * weight

    def frame(self, box, colour, thickness):
        """Draw the edge of a box, thickness in output pixels, inside the box."""
        step = thickness * self.unit * SCALE * self.pixel
        x1, y1, x2, y2 = box
        edges = [(x1, y1, x2, y1 + step), (x1, y2 - step, x2, y2), (x1, y1, x1 + step, y2), (x2 - step, y1, x2, y2)]
        self.paint(self.mask(edges), colour)

    def reduced(self):
        shape = (self.height // SCALE, SCALE, self.width // SCALE, SCALE, 3)
        return self.image.reshape(shape).mean(axis=(1, 3))


def blur(values, radius):
    """Box blur over (2 radius + 1) pixels in each direction."""
    if radius < 1:
        return values
    size = 2 * radius + 1
    padded = np.pad(values, radius, mode="edge")
    summed = np.cumsum(np.cumsum(padded, axis=0), axis=1)
    summed = np.pad(summed, ((1, 0), (1, 0)))
    total = summed[size:, size:] - summed[:-size, size:] - summed[size:, :-size] + summed[:-size, :-size]
    return total / (size * size)


def wire_density(canvas, segments, step):
    """Wire length on each pixel, sampled every step microns along each piece."""
    density = np.zeros((canvas.height, canvas.width))
    if not segments:
        return density
    pieces = np.array(segments)
    lengths = np.abs(pieces[:, 2] - pieces[:, 0]) + np.abs(pieces[:, 3] - pieces[:, 1])
    counts = np.maximum(1, np.ceil(lengths / step).astype(int))
    owner = np.repeat(np.arange(len(pieces)), counts)
    start = np.cumsum(counts) - counts
    fraction = (np.arange(owner.size) - start[owner] + 0.5) / counts[owner]
    x = pieces[owner, 0] + fraction * (pieces[owner, 2] - pieces[owner, 0])
    y = pieces[owner, 1] + fraction * (pieces[owner, 3] - pieces[owner, 1])
    column = ((x - canvas.die[0] + canvas.margin) / canvas.pixel).astype(int).clip(0, canvas.width - 1)
    line = ((canvas.die[3] + canvas.margin - y) / canvas.pixel).astype(int).clip(0, canvas.height - 1)
    np.add.at(density, (line, column), lengths[owner] / counts[owner])
    return density


def hatch(canvas, spacing, thickness):
    """Diagonal lines, spacing and thickness in output pixels."""
    rows, columns = np.indices((canvas.height, canvas.width))
    period = int(round(spacing * canvas.unit * SCALE))
    return ((rows + columns) % period) < thickness * canvas.unit * SCALE


def write_png(path, image):
    # Round to steps of 4, which halves the file and shows no banding at this size
    pixels = (np.round(np.clip(image, 0, 1) * 63) * 4).clip(0, 255).astype(np.uint8)
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a routed DEF as a picture that reads at a small size.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=840, help="picture width in pixels")
    parser.add_argument("--bands", type=int, default=8, help="M7 blockages that the DEF must hold")
    parser.add_argument("--mark", action="append", default=[],
                        help="cell name pattern (shell style) whose cells are drawn in a colour of their own")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        print(f"draw_layout: {len(masters)} masters read from {len(args.lef)} LEF files")
        design = read_def(args.def_file, masters)
        print(f"draw_layout: {len(design['cells'])} cells, {len(design['macros'])} macros, {len(design['pins'])} pins, "
              f"{len(design['bands'])} M7 blockages, {len(design['segments'])} wire pieces")
        if len(design["bands"]) != args.bands:
            raise DrawError(f"{len(design['bands'])} M7 blockages in the DEF, expected {args.bands}")
        if not design["macros"] or not design["cells"] or not design["segments"]:
            raise DrawError("the DEF has no macros, cells or routed wires")
        marked = [box for name, box in zip(design["names"], design["cells"])
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.mark)]
        if args.mark and not marked:
            raise DrawError(f"no cell matches {', '.join(args.mark)}")
    except (DrawError, OSError, ValueError, IndexError) as error:
        print(f"draw_layout: FAIL {error}")
        return 1

    die = design["die"]
    canvas = Canvas(die, args.width, margin=(die[2] - die[0]) * 0.02)
    row_height = min(abs(masters[name][1]) for name in masters if masters[name][2] is None)

    # Core and rows
    canvas.paint(canvas.mask([die]), CORE)
    rows = [(x1, y, x2, y + row_height) for x1, y, x2, _ in design["rows"]]
    row_mask = canvas.mask(rows)
    canvas.paint(row_mask, ROWS)

    # Cell density, smoothed over about 2 um
    cover = canvas.mask(design["cells"]).astype(float)
    density = blur(cover, int(round(1.0 / canvas.pixel)))
    canvas.paint(row_mask, CELLS, alpha=np.clip(density * 1.3, 0, 0.85))
    cell_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in design["cells"])
    row_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rows)
    print(f"draw_layout: cells cover {100 * cell_area / row_area:.0f}% of the rows")

    # Wiring, faint
    wires = blur(wire_density(canvas, design["segments"], SCALE * canvas.pixel), SCALE)
    scale = np.percentile(wires[wires > 0], 99) if np.any(wires > 0) else 1.0
    canvas.paint(np.ones(wires.shape, dtype=bool), WIRES, alpha=np.clip(wires / scale, 0, 1) * 0.3)

    # Macros, each framed since pairs abut, with their pin edges
    for box, side in design["macros"]:
        canvas.paint(canvas.mask([box]), MACRO)
        canvas.frame(box, MACRO_EDGE, 1)
        x1, y1, x2, y2 = box
        edge = 2 * canvas.unit * SCALE * canvas.pixel
        strip = {"W": (x1, y1, x1 + edge, y2), "E": (x2 - edge, y1, x2, y2),
                 "S": (x1, y1, x2, y1 + edge), "N": (x1, y2 - edge, x2, y2)}[side]
        canvas.paint(canvas.mask([strip]), MACRO_PINS)

    # Reserved M7 bands, hatched over the macros too since they cross the whole die
    band_mask = canvas.mask(design["bands"])
    canvas.paint(band_mask, BANDS, alpha=0.12)
    canvas.paint(band_mask & hatch(canvas, 5, 1), BANDS, alpha=0.6)

    # Marked cells, grown so that a single cell shows at the picture's size
    if marked:
        canvas.paint(canvas.mask(marked, grow=1.0), MARKED)
        print(f"draw_layout: {len(marked)} cells marked")

    # Outline and pins, the pins drawn across the die edge so that they show
    canvas.frame(die, OUTLINE, 1)
    reach = 5 * canvas.unit * SCALE * canvas.pixel
    marks = []
    for x1, y1, x2, y2 in design["pins"]:
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        half = 0.5 * canvas.unit * SCALE * canvas.pixel
        if x - die[0] < 1.0 or die[2] - x < 1.0:
            inward = 1 if x - die[0] < 1.0 else -1
            edge = die[0] if inward > 0 else die[2]
            marks.append((min(edge - inward * reach, edge + inward * reach / 2), y - half,
                          max(edge - inward * reach, edge + inward * reach / 2), y + half))
        else:
            inward = 1 if y - die[1] < 1.0 else -1
            edge = die[1] if inward > 0 else die[3]
            marks.append((x - half, min(edge - inward * reach, edge + inward * reach / 2),
                          x + half, max(edge - inward * reach, edge + inward * reach / 2)))
    canvas.paint(canvas.mask(marks), PINS)

    write_png(args.out, canvas.reduced())
    print(f"draw_layout: wrote {args.out}, {args.width} x {canvas.height // SCALE} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
