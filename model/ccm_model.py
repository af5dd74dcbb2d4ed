#!/usr/bin/env python3
"""Borbalo-CCM reference model"""

import argparse
import sys

PIXEL_MAX = 4095
COEF_BITS = 12
GRID_SIZE = (16, 12, 10)
BANK_WORDS = 240

# Register addresses
CTRL = 0x0000
GRID = 0x0004
CELL = 0x0008
STATUS = 0x000C
COEF01 = 0x0020
COEF23 = 0x0024
COEF45 = 0x0028
COEF67 = 0x002C
COMMIT = 0x0030

OKAY = 0
SLVERR = 2

CTRL_RESET = 0x00000000
GRID_RESET = 0x000A0C10
CELL_RESET = 0x00090808

# Bits that each register stores
REGISTER_MASK = {
    CTRL: 0x00000001,
    GRID: 0x000F0F1F,
    CELL: 0x000F0F0F,
    COEF01: 0x0FFF0FFF,
    COEF23: 0x0FFF0FFF,
    COEF45: 0x0FFF0FFF,
    COEF67: 0x0FFF0FFF,
    COMMIT: 0x0FFF0FFF,
}


# Number formats

def to_signed(value, bits=COEF_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits=COEF_BITS):
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


# Pixel packing

def pack_pixel(red, green, blue):
    return (blue << 24) | (green << 12) | red


def unpack_pixel(word):
    return word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0xFFF


# Position and luma

def luma(red, green, blue):
    return (red + 2 * green + blue) >> 2


def cell_fraction(position, shift, nodes):
    cell = position >> shift
    fraction = ((position << 8) >> shift) & 255
    last = nodes - 2
    if cell > last:
        return last, 255
    return cell, fraction


# Interpolation

def lerp(a, b, fraction):
    return a + (((b - a) * fraction + 128) >> 8)


def interpolate(corners, fx, fy, fz):
    """Trilinear interpolation of one coefficient, corners in corner order."""
    x = [lerp(corners[2 * e], corners[2 * e + 1], fx) for e in range(4)]
    y = [lerp(x[2 * g], x[2 * g + 1], fy) for g in range(2)]
    return lerp(y[0], y[1], fz)


# Matrix

def matrix(coefficients, red, green, blue):
    out = []
    for row in range(3):
        c0, c1, c2 = coefficients[3 * row:3 * row + 3]
        total = c0 * red + c1 * green + c2 * blue + 256
        out.append(clamp(total >> 9, 0, PIXEL_MAX))
    return tuple(out)


# Memories

def bank(i, j, k):
    return (i & 1) + 2 * (j & 1) + 4 * (k & 1)


def address(i, j, k):
    return ((k >> 1) * 6 + (j >> 1)) * 8 + (i >> 1)


def corner_of_bank(bank_index, base_parity):
    return bank_index ^ base_parity


def pack_word(coefficients):
    word = 0
    for n, value in enumerate(coefficients):
        word |= to_unsigned(value) << (12 * n)
    return word


def unpack_word(word):
    return [to_signed(word >> (12 * n)) for n in range(9)]


class Grid:
    """Eight banks of 256 words; a node is nine signed coefficients."""

    def __init__(self):
        self.banks = [dict() for _ in range(8)]

    def copy(self):
        other = Grid()
        other.banks = [dict(b) for b in self.banks]
        return other

    def write(self, i, j, k, coefficients):
        self.banks[bank(i, j, k)][address(i, j, k)] = pack_word(coefficients)

    def node(self, i, j, k):
        word = self.banks[bank(i, j, k)].get(address(i, j, k))
        if word is None:
            raise KeyError("node (%d, %d, %d) was never written" % (i, j, k))
        return unpack_word(word)

    def corners(self, i, j, k):
        """Read every bank once and put the words in corner order."""
        parity = bank(i, j, k)
        words = [None] * 8
        for b in range(8):
            d = corner_of_bank(b, parity)
            dx, dy, dz = d & 1, (d >> 1) & 1, d >> 2
            ni, nj, nk = i + dx, j + dy, k + dz
            assert bank(ni, nj, nk) == b
            words[d] = self.node(ni, nj, nk)
        return words


# Configuration and registers

class Config:
    def __init__(self, enable=0, nodes=(16, 12, 10), shifts=(8, 8, 9)):
        self.enable = enable
        self.nodes = tuple(nodes)
        self.shifts = tuple(shifts)

    @classmethod
    def from_registers(cls, ctrl, grid, cell):
        nodes = (grid & 0x1F, (grid >> 8) & 0xF, (grid >> 16) & 0xF)
        shifts = (cell & 0xF, (cell >> 8) & 0xF, (cell >> 16) & 0xF)
        return cls(ctrl & 1, nodes, shifts)

    def grid_word(self):
        return self.nodes[0] | (self.nodes[1] << 8) | (self.nodes[2] << 16)

    def cell_word(self):
        return self.shifts[0] | (self.shifts[1] << 8) | (self.shifts[2] << 16)

    def __repr__(self):
        return "Config(enable=%d, nodes=%s, shifts=%s)" % (self.enable, self.nodes, self.shifts)


def saturate_grid(word):
    nx = clamp(word & 0x1F, 2, 16)
    ny = clamp((word >> 8) & 0xF, 2, 12)
    nz = clamp((word >> 16) & 0xF, 2, 10)
    return nx | (ny << 8) | (nz << 16)


def saturate_cell(word):
    sx = min(word & 0xF, 11)
    sy = min((word >> 8) & 0xF, 11)
    sz = min((word >> 16) & 0xF, 11)
    return sx | (sy << 8) | (sz << 16)


def merge_strobes(old, new, strobes):
    merged = 0
    for byte in range(4):
        source = new if (strobes >> byte) & 1 else old
        merged |= source & (0xFF << (8 * byte))
    return merged


class Registers:
    """AXI4-Lite register file; commits go into a Grid."""

    def __init__(self, grid=None):
        self.grid = grid if grid is not None else Grid()
        self.reset()

    def reset(self):
        self.values = {
            CTRL: CTRL_RESET,
            GRID: GRID_RESET,
            CELL: CELL_RESET,
            COEF01: 0,
            COEF23: 0,
            COEF45: 0,
            COEF67: 0,
            COMMIT: 0,
        }

    def config(self):
        return Config.from_registers(self.values[CTRL], self.values[GRID], self.values[CELL])

    def staged(self):
        coefficients = []
        for name in (COEF01, COEF23, COEF45, COEF67):
            word = self.values[name]
            coefficients += [to_signed(word), to_signed(word >> 16)]
        coefficients.append(to_signed(self.values[COMMIT]))
        return coefficients

    def write(self, addr, data, strobes=0xF):
        """Return (response, node) where node is (i, j, k, coefficients) for a commit."""
        addr &= 0xFFFC
        if addr == STATUS:
            return OKAY, None
        if addr not in self.values:
            return SLVERR, None
        merged = merge_strobes(self.values[addr], data, strobes) & REGISTER_MASK[addr]
        if addr == GRID:
            merged = saturate_grid(merged)
        elif addr == CELL:
            merged = saturate_cell(merged)
        self.values[addr] = merged
        if addr != COMMIT:
            return OKAY, None
        i, j, k = (merged >> 16) & 0xF, (merged >> 20) & 0xF, (merged >> 24) & 0xF
        if j > 11 or k > 9:
            return SLVERR, None
        coefficients = self.staged()
        self.grid.write(i, j, k, coefficients)
        return OKAY, (i, j, k, coefficients)

    def read(self, addr, lanes=0, core_reset=0, commit_busy=0):
        addr &= 0xFFFC
        if addr == STATUS:
            return (lanes & 0xF) | (core_reset << 8) | (commit_busy << 9), OKAY
        if addr not in self.values:
            return 0, SLVERR
        return self.values[addr], OKAY


def node_writes(i, j, k, coefficients):
    """The five register writes that load one node."""
    words = []
    for n, addr in enumerate((COEF01, COEF23, COEF45, COEF67)):
        low, high = coefficients[2 * n], coefficients[2 * n + 1]
        words.append((addr, to_unsigned(low) | (to_unsigned(high) << 16)))
    words.append((COMMIT, to_unsigned(coefficients[8]) | (i << 16) | (j << 20) | (k << 24)))
    return words


# Pixel and frame

def correct_pixel(word, x, y, config, grid):
    if not config.enable:
        return word
    red, green, blue = unpack_pixel(word)
    nx, ny, nz = config.nodes
    sx, sy, sz = config.shifts
    i, fx = cell_fraction(x, sx, nx)
    j, fy = cell_fraction(y, sy, ny)
    k, fz = cell_fraction(luma(red, green, blue), sz, nz)
    corners = grid.corners(i, j, k)
    coefficients = [interpolate([c[n] for c in corners], fx, fy, fz) for n in range(9)]
    return pack_pixel(*matrix(coefficients, red, green, blue))


class Position:
    """Column and row counters of the input stage."""

    LIMIT = 0xFFFF

    def __init__(self):
        self.x = 0
        self.y = 0
        self.started = False

    def advance(self, first, last_of_previous):
        if first:
            self.x, self.y = 0, 0
        elif self.started:
            if last_of_previous:
                self.x = 0
                self.y = min(self.y + 1, self.LIMIT)
            else:
                self.x = min(self.x + 1, self.LIMIT)
        self.started = True
        return self.x, self.y


def process_stream(pixels, configs, grid):
    """pixels: list of (word, tuser, tlast); configs: the Config that each tuser pixel
    captures, in order. Pixels before the first tuser pass through unchanged."""
    position = Position()
    config = Config()
    frames = iter(configs)
    previous_last = False
    out = []
    for word, tuser, tlast in pixels:
        if tuser:
            config = next(frames)
        x, y = position.advance(tuser, previous_last)
        previous_last = tlast
        out.append((correct_pixel(word, x, y, config, grid), tuser, tlast))
    return out


def frame_pixels(width, height, source):
    """Frame as (word, tuser, tlast) with source(x, y) giving the pixel word."""
    pixels = []
    for y in range(height):
        for x in range(width):
            pixels.append((source(x, y), int(x == 0 and y == 0), int(x == width - 1)))
    return pixels


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Correct one pixel with a constant grid.")
    parser.add_argument("--pixel", nargs=3, type=int, metavar=("R", "G", "B"), required=True)
    parser.add_argument("--position", nargs=2, type=int, metavar=("X", "Y"), default=(0, 0))
    parser.add_argument("--matrix", nargs=9, type=float, metavar="C",
                        default=(1, 0, 0, 0, 1, 0, 0, 0, 1),
                        help="coefficients as real numbers, same at every node")
    parser.add_argument("--nodes", nargs=3, type=int, default=(16, 12, 10))
    parser.add_argument("--shifts", nargs=3, type=int, default=(8, 8, 9))
    args = parser.parse_args(argv)

    coefficients = [clamp(round(c * 512), -2048, 2047) for c in args.matrix]
    grid = Grid()
    for k in range(args.nodes[2]):
        for j in range(args.nodes[1]):
            for i in range(args.nodes[0]):
                grid.write(i, j, k, coefficients)
    config = Config(1, args.nodes, args.shifts)
    word = pack_pixel(*args.pixel)
    result = correct_pixel(word, args.position[0], args.position[1], config, grid)
    print("in  %09x R %d G %d B %d" % ((word,) + tuple(args.pixel)))
    print("out %09x R %d G %d B %d" % ((result,) + unpack_pixel(result)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
