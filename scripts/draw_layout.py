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
# Over the congestion map the bands take a cool colour, which the map's reds would hide
CONGESTION_BANDS = (0.05, 0.55, 0.7)
PINS = (0.88, 0.42, 0.05)
OUTLINE = (0.2, 0.2, 0.2)
MARKED = (0.05, 0.35, 0.85)
MARKED_NETS = (0.85, 0.05, 0.6)
LEGEND_TEXT = (0.15, 0.15, 0.15)
OTHER_CELLS = (0.72, 0.72, 0.7)

# Unit colours, taken in the order that the groups are given
# Red and dark blue are left out, since the M7 bands and the macros use them.
GROUP_COLOURS = [
    (0.90, 0.62, 0.0), (0.34, 0.71, 0.91), (0.0, 0.62, 0.45), (0.94, 0.89, 0.26), (0.0, 0.45, 0.70),
    (0.80, 0.47, 0.65), (0.55, 0.34, 0.29), (0.58, 0.40, 0.74), (0.74, 0.74, 0.13), (0.2, 0.2, 0.2),
]

# Congestion in steps of 10%, the last step holding 90% and over
CONGESTION_STEPS = [
    (1.0, 1.0, 0.9), (1.0, 0.97, 0.74), (1.0, 0.89, 0.57), (1.0, 0.77, 0.31), (1.0, 0.6, 0.16),
    (0.93, 0.44, 0.08), (0.8, 0.3, 0.01), (0.6, 0.2, 0.02), (0.4, 0.15, 0.02), (0.24, 0.06, 0.18),
]

# Legend font, 5 x 8 dots: one byte a row, top row first, bit 4 leftmost
FONT = {
    "A": "0e11111f11111100", "B": "1e11111e11111e00", "C": "0e11101010110e00", "D": "1c12111111121c00",
    "E": "1f10101e10101f00", "F": "1f10101e10101000", "G": "0e11101711110f00", "H": "1111111f11111100",
    "I": "0e04040404040e00", "J": "0702020202120c00", "K": "1112141814121100", "L": "1010101010101f00",
    "M": "111b151511111100", "N": "1111191513111100", "O": "0e11111111110e00", "P": "1e11111e10101000",
    "Q": "0e11111115120d00", "R": "1e11111e14121100", "S": "0f10100e01011e00", "T": "1f04040404040400",
    "U": "1111111111110e00", "V": "11111111110a0400", "W": "1111111515150a00", "X": "11110a040a111100",
    "Y": "1111110a04040400", "Z": "1f01020408101f00", "a": "00000e010f110f00", "b": "1010161911111e00",
    "c": "00000e1010110e00", "d": "01010d1311110f00", "e": "00000e111f100e00", "f": "0609081c08080800",
    "g": "00000f11110f010e", "h": "1010161911111100", "i": "04000c0404040e00", "j": "020006020202120c",
    "k": "1010121418141200", "l": "0c04040404040e00", "m": "00001a1515111100", "n": "0000161911111100",
    "o": "00000e1111110e00", "p": "00001e11111e1010", "q": "00000f11110f0101", "r": "0000161910101000",
    "s": "00000e100e011e00", "t": "08081c0808090600", "u": "0000111111130d00", "v": "00001111110a0400",
    "w": "0000111115150a00", "x": "0000110a040a1100", "y": "00001111110f010e", "z": "00001f0204081f00",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00", "3": "1f02040201110e00",
    "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00", "7": "1f01020408080800",
    "8": "0e11110e11110e00", "9": "0e11110f01020c00", " ": "0000000000000000", ".": "00000000000c0c00",
    ",": "000000000c040800", "-": "0000000e00000000", "%": "1819020408130300", "(": "0204080808040200",
    ")": "0804020202040800", "/": "0001020408100000", ":": "000c0c000c0c0000", "+": "0004041f04040000",
    "=": "00001f001f000000", "<": "0204081008040200", ">": "0804020102040800", "_": "0000000000001f00",
    "*": "0004150e15040000", "[": "0e08080808080e00", "]": "0e02020202020e00",
}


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
    design = {"rows": [], "cells": [], "names": [], "macros": [], "pins": [], "bands": [], "segments": [],
              "net_segments": {}}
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
        first = len(design["segments"])
        take_wires(design["segments"], words, units)
        design["net_segments"][words[1].replace("\\", "")] = (first, len(design["segments"]))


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

    def __init__(self, die, width, margin, footer=0):
        self.die = die
        self.unit = width / 420
        self.margin = margin
        self.span_x = die[2] - die[0] + 2 * margin
        self.span_y = die[3] - die[1] + 2 * margin
        self.width = width * SCALE
        self.body = int(round(self.span_y / self.span_x * width))
        self.height = (self.body + footer) * SCALE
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

    def fill(self, top, left, height, width, colour):
        """Fill a box given in output pixels."""
        self.image[top * SCALE:(top + height) * SCALE, left * SCALE:(left + width) * SCALE] = colour

    def text(self, top, left, string, dot, colour):
        """Write a string in the legend font, dot in output pixels."""
        for index, char in enumerate(string):
            for row, bits in enumerate(bytes.fromhex(FONT[char])):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(top + row * dot, left + (index * 6 + column) * dot, dot, dot, colour)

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


def parse_groups(texts):
    """Name and shell patterns of each --group NAME=PATTERN[,PATTERN...]."""
    groups = []
    for text in texts:
        name, _, patterns = text.partition("=")
        name = name.strip()
        patterns = [pattern.strip() for pattern in patterns.split(",") if pattern.strip()]
        if not name or not patterns:
            raise DrawError(f"group '{text}' is not NAME=PATTERN[,PATTERN...]")
        missing = sorted(set(name) - set(FONT))
        if missing:
            raise DrawError(f"group name '{name}' holds characters the legend cannot draw: {''.join(missing)}")
        groups.append((name, patterns))
    if len(groups) > len(GROUP_COLOURS):
        raise DrawError(f"{len(groups)} groups, but only {len(GROUP_COLOURS)} colours")
    return groups


def group_cells(names, groups):
    """Index of the first group that each cell name matches, or len(groups) for none."""
    owners = []
    for name in names:
        owner = len(groups)
        for index, (_, patterns) in enumerate(groups):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                owner = index
                break
        owners.append(owner)
    return np.array(owners, dtype=int)


def paint_groups(canvas, row_mask, cells, owners, colours):
    """Shade the rows by cell density, each spot in the colour of the group that covers most of it."""
    radius = int(round(1.0 / canvas.pixel))
    best = np.zeros((canvas.height, canvas.width))
    owner = np.zeros(best.shape, dtype=int)
    total = np.zeros(best.shape)
    for index in range(len(colours)):
        boxes = [box for box, group in zip(cells, owners) if group == index]
        density = blur(canvas.mask(boxes).astype(float), radius)
        owner[density > best] = index
        best = np.maximum(best, density)
        total += density
    alpha = np.where(row_mask, np.clip(total * 1.3, 0, 0.85), 0.0)[:, :, None]
    canvas.image = canvas.image * (1 - alpha) + np.array(colours)[owner] * alpha


def read_congestion(path):
    """Gcells and their congestion in percent, from a heat map dump (x0, y0, x1, y1, value)."""
    with open(path) as stream:
        header = stream.readline()
        if not header.startswith("x0,y0,x1,y1,value"):
            raise DrawError(f"{path} is not a heat map dump")
        rows = [line.split(",") for line in stream if line.strip()]
    if not rows:
        raise DrawError(f"{path} holds no gcell")
    table = np.array(rows, dtype=float)
    if table.shape[1] != 5:
        raise DrawError(f"{path} has {table.shape[1]} columns, expected 5")
    return table


def paint_congestion(canvas, table):
    """Colour each pixel by the congestion step of the gcell under its centre."""
    starts_x = np.unique(table[:, 0])
    starts_y = np.unique(table[:, 1])
    grid = np.full((len(starts_y), len(starts_x)), np.nan)
    grid[np.searchsorted(starts_y, table[:, 1]), np.searchsorted(starts_x, table[:, 0])] = table[:, 4]
    centres_x = canvas.die[0] - canvas.margin + (np.arange(canvas.width) + 0.5) * canvas.pixel
    centres_y = canvas.die[3] + canvas.margin - (np.arange(canvas.height) + 0.5) * canvas.pixel
    columns = np.searchsorted(starts_x, centres_x, side="right") - 1
    lines = np.searchsorted(starts_y, centres_y, side="right") - 1
    inside_x = (columns >= 0) & (centres_x < table[:, 2].max())
    inside_y = (lines >= 0) & (centres_y < table[:, 3].max())
    values = grid[lines.clip(0)[:, None], columns.clip(0)[None, :]]
    inside = inside_y[:, None] & inside_x[None, :] & ~np.isnan(values)
    steps = np.clip(np.nan_to_num(values) // 10, 0, len(CONGESTION_STEPS) - 1).astype(int)
    canvas.image = np.where(inside[:, :, None], np.array(CONGESTION_STEPS)[steps], canvas.image)


def report_congestion(table, macros):
    """Print the gcell size and the congestion outside the macros, whose own figure is their blockage."""
    centre_x = (table[:, 0] + table[:, 2]) / 2
    centre_y = (table[:, 1] + table[:, 3]) / 2
    free = np.ones(len(table), dtype=bool)
    for x1, y1, x2, y2 in macros:
        free &= ~((centre_x > x1) & (centre_x < x2) & (centre_y > y1) & (centre_y < y2))
    values = table[free, 4]
    size = np.median(table[:, 2] - table[:, 0])
    print(f"draw_layout: {len(table)} gcells of {size:.2f} um, {free.sum()} outside the macros")
    print(f"draw_layout: congestion outside the macros: peak {values.max():.0f}%, mean {values.mean():.0f}%, "
          f"{100 * np.mean(values >= 70):.2f}% of gcells at 70% or more, "
          f"{100 * np.mean(values >= 90):.2f}% at 90% or more")


def legend_items(groups, congestion):
    """Kind, colour and label of each legend entry."""
    items = []
    if congestion:
        items.append(("scale", CONGESTION_STEPS, "global route congestion"))
    for (name, _), colour in zip(groups, GROUP_COLOURS):
        items.append(("swatch", colour, name))
    if groups:
        items.append(("swatch", OTHER_CELLS, "other cells"))
    items.append(("swatch", MACRO, "SRAM macro"))
    items.append(("hatch", CONGESTION_BANDS if congestion else BANDS, "reserved M7 band"))
    return items


def item_width(item):
    """Width of a legend entry in dots."""
    kind, colours, label = item
    if kind == "scale":
        return len(label) * 6 + 6 + len("0%") * 6 + 2 + 5 * len(colours) + 3 + len("100%") * 6
    return 7 + 3 + len(label) * 6


def legend_layout(items, width, dot):
    """Place the entries left to right in rows, and return their places and the legend height in output pixels."""
    pad = 6 * dot
    row_height = 12 * dot
    left, top = pad, pad
    places = []
    for item in items:
        span = item_width(item) * dot
        if left > pad and left + span > width - pad:
            left, top = pad, top + row_height
        places.append((top, left))
        left += span + 10 * dot
    return places, top + row_height + pad


def draw_legend(canvas, items, places, dot):
    for (kind, colours, label), (top, left) in zip(items, places):
        top += canvas.body
        if kind == "scale":
            canvas.text(top, left, label, dot, LEGEND_TEXT)
            left += (len(label) * 6 + 6) * dot
            canvas.text(top, left, "0%", dot, LEGEND_TEXT)
            left += (len("0%") * 6 + 2) * dot
            for colour in colours:
                canvas.fill(top, left, 7 * dot, 5 * dot, colour)
                left += 5 * dot
            canvas.text(top, left + 3 * dot, "100%", dot, LEGEND_TEXT)
            continue
        if kind == "hatch":
            box = (slice(top * SCALE, (top + 7 * dot) * SCALE), slice(left * SCALE, (left + 7 * dot) * SCALE))
            lines = hatch(canvas, 5, 1)[box][:, :, None]
            swatch = canvas.image[box] * 0.88 + np.array(colours) * 0.12
            canvas.image[box] = np.where(lines, swatch * 0.4 + np.array(colours) * 0.6, swatch)
        else:
            canvas.fill(top, left, 7 * dot, 7 * dot, colours)
        canvas.text(top, left + 10 * dot, label, dot, LEGEND_TEXT)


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
    parser = argparse.ArgumentParser(description="Draw a routed or placed DEF as a picture that reads at a small size.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=840, help="picture width in pixels")
    parser.add_argument("--bands", type=int, default=8, help="M7 blockages that the DEF must hold")
    parser.add_argument("--mark", action="append", default=[],
                        help="cell name pattern (shell style) whose cells are drawn in a colour of their own")
    parser.add_argument("--mark-nets", help="file whose lines 'wiring changed: NET ...' name nets whose wires are drawn "
                                            "in a colour of their own")
    parser.add_argument("--placed", action="store_true", help="draw a placed DEF, which has no routed wires yet")
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=PATTERN[,PATTERN...]: cells whose names match a pattern (shell style) are shaded in "
                             "the group's colour and listed in the legend under NAME; a cell takes the first group it "
                             "matches")
    parser.add_argument("--congestion",
                        help="heat map dump (x0,y0,x1,y1,value in percent) drawn over the die in place of the cells")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        print(f"draw_layout: {len(masters)} masters read from {len(args.lef)} LEF files")
        design = read_def(args.def_file, masters)
        print(f"draw_layout: {len(design['cells'])} cells, {len(design['macros'])} macros, {len(design['pins'])} pins, "
              f"{len(design['bands'])} M7 blockages, {len(design['segments'])} wire pieces")
        if len(design["bands"]) != args.bands:
            raise DrawError(f"{len(design['bands'])} M7 blockages in the DEF, expected {args.bands}")
        if not design["macros"] or not design["cells"]:
            raise DrawError("the DEF has no macros or cells")
        if not design["segments"] and not args.placed:
            raise DrawError("the DEF has no routed wires")
        if args.group and args.congestion:
            raise DrawError("--group and --congestion draw different pictures")
        groups = parse_groups(args.group)
        owners = group_cells(design["names"], groups)
        counts = np.bincount(owners, minlength=len(groups) + 1)
        for (name, patterns), count in zip(groups, counts):
            print(f"draw_layout: group {name}: {count} cells ({', '.join(patterns)})")
            if count == 0:
                raise DrawError(f"group {name} matches no cell")
        if groups:
            print(f"draw_layout: {counts[-1]} cells in no group")
        congestion = read_congestion(args.congestion) if args.congestion else None
        marked = [box for name, box in zip(design["names"], design["cells"])
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.mark)]
        if args.mark and not marked:
            raise DrawError(f"no cell matches {', '.join(args.mark)}")
        marked_segments = []
        if args.mark_nets:
            with open(args.mark_nets) as stream:
                nets = re.findall(r"^\s*wiring changed: (\S+)", stream.read(), re.M)
            if not nets:
                raise DrawError(f"{args.mark_nets} names no net with changed wiring")
            unknown = [net for net in nets if net not in design["net_segments"]]
            if unknown:
                raise DrawError(f"nets not in the DEF: {', '.join(unknown[:5])}")
            for net in nets:
                first, last = design["net_segments"][net]
                marked_segments.extend(design["segments"][first:last])
            print(f"draw_layout: {len(nets)} nets marked, {len(marked_segments)} wire pieces")
    except (DrawError, OSError, ValueError, IndexError) as error:
        print(f"draw_layout: FAIL {error}")
        return 1

    die = design["die"]
    items, places, footer = [], [], 0
    dot = max(1, round(args.width / 420))
    if groups or congestion is not None:
        items = legend_items(groups, congestion is not None)
        places, footer = legend_layout(items, args.width, dot)
    canvas = Canvas(die, args.width, margin=(die[2] - die[0]) * 0.02, footer=footer)
    row_height = min(abs(masters[name][1]) for name in masters if masters[name][2] is None)

    # Core and rows
    canvas.paint(canvas.mask([die]), CORE)
    rows = [(x1, y, x2, y + row_height) for x1, y, x2, _ in design["rows"]]
    row_mask = canvas.mask(rows)
    canvas.paint(row_mask, ROWS)

    # Congestion, or cell density smoothed over about 2 um
    if congestion is not None:
        paint_congestion(canvas, congestion)
        report_congestion(congestion, [box for box, _ in design["macros"]])
    elif groups:
        paint_groups(canvas, row_mask, design["cells"], owners, GROUP_COLOURS[:len(groups)] + [OTHER_CELLS])
    else:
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
    band_colour = BANDS if congestion is None else CONGESTION_BANDS
    canvas.paint(band_mask, band_colour, alpha=0.12)
    canvas.paint(band_mask & hatch(canvas, 5, 1), band_colour, alpha=0.6)

    # Marked cells, grown so that a single cell shows at the picture's size
    if marked:
        canvas.paint(canvas.mask(marked, grow=1.0), MARKED)
        print(f"draw_layout: {len(marked)} cells marked")

    # Marked nets, drawn thick so that a short wire shows at the picture's size
    if marked_segments:
        lines = wire_density(canvas, marked_segments, canvas.pixel) > 0
        canvas.paint(blur(lines.astype(float), SCALE) > 0, MARKED_NETS)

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

    # Legend under the die
    draw_legend(canvas, items, places, dot)

    write_png(args.out, canvas.reduced())
    print(f"draw_layout: wrote {args.out}, {args.width} x {canvas.height // SCALE} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
