"""Reference model checks"""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import ccm_model as m  # noqa: E402


# Luma and cell index

def test_luma():
    assert m.luma(100, 200, 300) == 200
    assert m.luma(4095, 4095, 4095) == 4095
    assert m.luma(1, 1, 1) == 1
    assert m.luma(1, 0, 2) == 0


@pytest.mark.parametrize("position, shift, nodes, expected", [
    (1000, 8, 16, (3, 232)),
    (1000, 9, 10, (1, 244)),
    (3000, 11, 16, (1, 119)),
    (5, 0, 16, (5, 0)),
    (4095, 8, 10, (8, 255)),
    (2100, 8, 10, (8, 52)),
    (2303, 8, 10, (8, 255)),
    (15, 0, 16, (14, 255)),
    (14, 0, 16, (14, 0)),
    (65535, 11, 16, (14, 255)),
])
def test_cell_fraction(position, shift, nodes, expected):
    assert m.cell_fraction(position, shift, nodes) == expected


# Interpolation rounds half up

@pytest.mark.parametrize("a, b, f, expected", [
    (100, 300, 128, 200),
    (0, 1, 128, 1),
    (1, 0, 128, 1),
    (0, -3, 128, -1),
    (-2048, 2047, 255, 2031),
    (-2048, 2047, 0, -2048),
    (7, 7, 200, 7),
])
def test_lerp(a, b, f, expected):
    assert m.lerp(a, b, f) == expected


def test_interpolation_order():
    # Corner d carries 64 * d: x pairs give 32, 160, 288, 416 at fx 128, and so on up the tree
    corners = [64 * d for d in range(8)]
    assert m.interpolate(corners, 128, 0, 0) == 32
    assert m.interpolate(corners, 0, 128, 0) == 64
    assert m.interpolate(corners, 0, 0, 128) == 128
    assert m.interpolate(corners, 128, 128, 128) == 224


# Matrix, rounding and clamp

def test_matrix():
    identity = [512, 0, 0, 0, 512, 0, 0, 0, 512]
    assert m.matrix(identity, 1000, 2000, 3000) == (1000, 2000, 3000)
    assert m.matrix([1, 0, 0] * 3, 256, 0, 0) == (1, 1, 1)
    assert m.matrix([1, 0, 0] * 3, 255, 0, 0) == (0, 0, 0)
    assert m.matrix([-1, 0, 0] * 3, 256, 0, 0) == (0, 0, 0)
    assert m.matrix([-512, 0, 0] * 3, 4095, 0, 0) == (0, 0, 0)
    assert m.matrix([2047] * 9, 4095, 4095, 4095) == (4095, 4095, 4095)
    # 0.5 R + 0.25 G - 0.125 B with R 1000, G 2000, B 800: 500 + 500 - 100
    assert m.matrix([256, 128, -64] * 3, 1000, 2000, 800) == (900, 900, 900)


# Banks and addresses

def test_bank_address_examples():
    assert (m.bank(0, 0, 0), m.address(0, 0, 0)) == (0, 0)
    assert (m.bank(15, 11, 9), m.address(15, 11, 9)) == (7, 239)
    assert (m.bank(3, 2, 5), m.address(3, 2, 5)) == (5, 105)


def test_bank_address_unique():
    seen = set()
    for k in range(10):
        for j in range(12):
            for i in range(16):
                place = (m.bank(i, j, k), m.address(i, j, k))
                assert place[1] < m.BANK_WORDS
                assert place not in seen
                seen.add(place)
    assert len(seen) == 1920


def test_corners_one_per_bank():
    grid = m.Grid()
    for k in range(10):
        for j in range(12):
            for i in range(16):
                grid.write(i, j, k, [i, j, k, i + j, j + k, 0, 0, 0, 0])
    for i, j, k in [(0, 0, 0), (1, 0, 0), (3, 5, 7), (14, 10, 8), (13, 9, 1)]:
        words = grid.corners(i, j, k)
        for d in range(8):
            dx, dy, dz = d & 1, (d >> 1) & 1, d >> 2
            assert words[d][:3] == [i + dx, j + dy, k + dz]


# Whole pixel

def test_pixel_by_hand():
    # Coefficient 0 is 1.0 at every node but those with i = 1, where it is 2.0.
    grid = m.Grid()
    for k in range(2):
        for j in range(2):
            for i in range(2):
                grid.write(i, j, k, [512 * (1 + i), 0, 0, 0, 512, 0, 0, 0, 512])
    config = m.Config(1, (2, 2, 2), (2, 8, 11))
    # x = 2 at shift 2: cell 0, fraction 128, so coefficient 0 is 1.5
    word = m.pack_pixel(1000, 600, 200)
    assert m.correct_pixel(word, 2, 0, config, grid) == m.pack_pixel(1500, 600, 200)
    # x = 4: cell 1 is past the last cell, clamped to 0 with fraction 255: 1.99609375
    assert m.correct_pixel(word, 4, 0, config, grid) == m.pack_pixel(1996, 600, 200)
    # Disabled: unchanged
    assert m.correct_pixel(word, 2, 0, m.Config(0, (2, 2, 2), (2, 8, 11)), grid) == word


def test_unwritten_node_raises():
    grid = m.Grid()
    with pytest.raises(KeyError):
        m.correct_pixel(m.pack_pixel(1, 2, 3), 0, 0, m.Config(1, (2, 2, 2), (0, 0, 0)), grid)


# Position counters

def test_position():
    position = m.Position()
    stream = [(1, 0), (0, 0), (0, 1), (0, 0), (0, 1), (1, 0), (0, 0)]
    got = []
    previous_last = False
    for tuser, tlast in stream:
        got.append(position.advance(tuser, previous_last))
        previous_last = tlast
    assert got == [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (0, 0), (1, 0)]


# Registers

def test_register_saturation():
    assert m.saturate_grid(0x000F0F1F) == 0x000A0C10
    assert m.saturate_grid(0x00000000) == 0x00020202
    assert m.saturate_grid(0x00010101) == 0x00020202
    assert m.saturate_grid(0x00090B0F) == 0x00090B0F
    assert m.saturate_cell(0x000F0F0F) == 0x000B0B0B
    assert m.saturate_cell(0x000C0B00) == 0x000B0B00


def test_register_writes():
    registers = m.Registers()
    assert registers.read(m.GRID) == (0x000A0C10, m.OKAY)
    assert registers.write(m.GRID, 0x00000005, 0x1) == (m.OKAY, None)
    assert registers.read(m.GRID) == (0x000A0C05, m.OKAY)
    assert registers.write(m.GRID, 0x0000FF00, 0x2) == (m.OKAY, None)
    assert registers.read(m.GRID) == (0x000A0C05, m.OKAY)
    assert registers.write(m.CELL, 0xFFFFFFFF) == (m.OKAY, None)
    assert registers.read(m.CELL) == (0x000B0B0B, m.OKAY)
    assert registers.write(m.COEF01, 0xFFFFFFFF, 0x3) == (m.OKAY, None)
    assert registers.read(m.COEF01) == (0x00000FFF, m.OKAY)
    assert registers.write(0x0010, 1) == (m.SLVERR, None)
    assert registers.read(0x0010) == (0, m.SLVERR)
    assert registers.read(0x1004) == (0, m.SLVERR)
    assert registers.read(0x0006) == (0x000A0C05, m.OKAY)
    assert registers.write(m.STATUS, 0xFFFFFFFF) == (m.OKAY, None)
    assert registers.read(m.STATUS, lanes=5) == (5, m.OKAY)


def test_commit():
    registers = m.Registers()
    coefficients = [-2048, 2047, 1, -1, 0, 100, -100, 512, -3]
    for addr, data in m.node_writes(3, 2, 5, coefficients)[:4]:
        assert registers.write(addr, data) == (m.OKAY, None)
    addr, data = m.node_writes(3, 2, 5, coefficients)[4]
    assert registers.write(addr, data) == (m.OKAY, (3, 2, 5, coefficients))
    assert registers.grid.node(3, 2, 5) == coefficients
    assert registers.grid.banks[5][105] == m.pack_word(coefficients)
    # J above 11 stores the word and writes nothing
    assert registers.write(m.COMMIT, (1 << 16) | (12 << 20)) == (m.SLVERR, None)
    assert registers.read(m.COMMIT) == ((1 << 16) | (12 << 20), m.OKAY)
    with pytest.raises(KeyError):
        registers.grid.node(1, 0, 2)
