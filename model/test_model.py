import pathlib
import subprocess
import sys

import pytest

import cache
import etc2
import generate_vectors

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def fields(*assignments):
    word = 0
    for high, low, value in assignments:
        assert 0 <= value < 1 << (high - low + 1)
        word |= value << low
    return word


def indices(values):
    word = 0
    for y in range(4):
        for x in range(4):
            i = 4 * x + y
            value = values[4 * y + x]
            word |= ((value >> 1) << (16 + i)) | ((value & 1) << i)
    return word


def rgb8(word):
    return etc2.decode_rgb8(list(word.to_bytes(8, "big")))


def rgba8(alpha, color):
    return etc2.decode_rgba8(list(alpha.to_bytes(8, "big")) + list(color.to_bytes(8, "big")))


def channels(texel):
    return [(texel >> (8 * c)) & 0xFF for c in range(4)]


def force(word, free, mode):
    for n in range(1 << len(free)):
        candidate = word
        for k, position in enumerate(free):
            candidate |= ((n >> k) & 1) << position
        if etc2.color_mode(candidate) == mode:
            return candidate
    raise AssertionError("no setting of the free bits gives " + mode)


def differential_word(red, green, blue):
    return fields(
        (63, 59, red[0]), (58, 56, red[1] & 7),
        (55, 51, green[0]), (50, 48, green[1] & 7),
        (47, 43, blue[0]), (42, 40, blue[1] & 7),
        (33, 33, 1),
    )


# individual and differential

def test_uniform_individual_block_is_base_plus_small_modifier():
    word = fields((63, 60, 6), (59, 56, 6), (55, 52, 9), (51, 48, 9), (47, 44, 3), (43, 40, 3))
    mode, texels = rgb8(word)
    assert mode == etc2.INDIVIDUAL
    assert all(channels(texel) == [0x68, 0x9B, 0x35, 255] for texel in texels)


def test_modifier_index_order():
    word = fields((63, 60, 8), (59, 56, 8), (39, 37, 1), (36, 34, 1)) | indices([0, 1, 2, 3] * 4)
    _, texels = rgb8(word)
    assert [channels(texels[x])[0] for x in range(4)] == [0x88 + 5, 0x88 + 17, 0x88 - 5, 0x88 - 17]


@pytest.mark.parametrize("flip", (0, 1))
def test_flip_selects_subblocks(flip):
    word = fields((63, 60, 0), (59, 56, 15), (39, 37, 0), (36, 34, 0), (32, 32, flip))
    _, texels = rgb8(word)
    for y in range(4):
        for x in range(4):
            second = y >= 2 if flip else x >= 2
            assert channels(texels[4 * y + x])[0] == (255 if second else 2)


def test_individual_clamps_at_both_ends():
    word = fields((63, 60, 0), (59, 56, 15), (39, 37, 7), (36, 34, 7)) | indices([3, 1] * 8)
    _, texels = rgb8(word)
    assert channels(texels[0])[0] == 0
    assert channels(texels[3])[0] == 255


def test_differential_second_colour_adds_delta():
    word = differential_word((10, -3), (0, 3), (31, -4))
    mode, texels = rgb8(word)
    assert mode == etc2.DIFFERENTIAL
    assert channels(texels[3])[:3] == [etc2.extend(7, 5) + 2, etc2.extend(3, 5) + 2, etc2.extend(27, 5) + 2]


@pytest.mark.parametrize(
    "red, green, blue, mode",
    [
        ((0, -1), (8, 0), (8, 0), etc2.T_MODE),
        ((31, 1), (8, 0), (8, 0), etc2.T_MODE),
        ((8, 0), (3, -4), (8, 0), etc2.H_MODE),
        ((8, 0), (29, 3), (8, 0), etc2.H_MODE),
        ((8, 0), (8, 0), (0, -1), etc2.PLANAR),
        ((8, 0), (8, 0), (30, 2), etc2.PLANAR),
        ((0, -1), (0, -1), (0, -1), etc2.T_MODE),
        ((8, 0), (0, -1), (0, -1), etc2.H_MODE),
        ((0, 0), (31, 0), (4, -4), etc2.DIFFERENTIAL),
        ((28, 3), (0, 3), (31, -4), etc2.DIFFERENTIAL),
    ],
)
def test_overflow_selects_mode(red, green, blue, mode):
    assert etc2.color_mode(differential_word(red, green, blue)) == mode


# t and h

def t_word(first, second, distance, values):
    word = fields(
        (60, 59, first[0] >> 2), (57, 56, first[0] & 3),
        (55, 52, first[1]), (51, 48, first[2]),
        (47, 44, second[0]), (43, 40, second[1]), (39, 36, second[2]),
        (35, 34, distance >> 1), (33, 33, 1), (32, 32, distance & 1),
    ) | indices(values)
    return force(word, (63, 62, 61, 58), etc2.T_MODE)


def test_t_mode_paint_colours():
    mode, texels = rgb8(t_word((15, 1, 2), (8, 9, 10), 5, [0, 1, 2, 3] * 4))
    assert mode == etc2.T_MODE
    first = [255, 17, 34]
    second = [136, 153, 170]
    expected = [first, [c + 32 for c in second], second, [c - 32 for c in second]]
    assert [channels(texels[x])[:3] for x in range(4)] == expected


def test_t_mode_distance_clamps():
    _, texels = rgb8(t_word((15, 0, 0), (15, 0, 15), 7, [1, 3] * 8))
    assert channels(texels[0])[:3] == [255, 64, 255]
    assert channels(texels[1])[:3] == [191, 0, 191]


def h_word(first, second, distance_high, values):
    word = fields(
        (62, 59, first[0]), (58, 56, first[1] >> 1),
        (52, 52, first[1] & 1), (51, 51, first[2] >> 3), (49, 47, first[2] & 7),
        (46, 43, second[0]), (42, 40, second[1] >> 1), (39, 39, second[1] & 1),
        (38, 35, second[2]), (34, 34, distance_high >> 1), (33, 33, 1),
        (32, 32, distance_high & 1),
    ) | indices(values)
    return force(word, (63, 55, 54, 53, 50), etc2.H_MODE)


@pytest.mark.parametrize(
    "first, second, distance",
    [
        ((9, 3, 8), (2, 5, 5), 3),
        ((2, 5, 5), (9, 3, 8), 2),
        ((9, 3, 8), (9, 3, 8), 3),
        ((9, 3, 9), (9, 3, 8), 3),
        ((9, 3, 8), (9, 4, 8), 2),
    ],
)
def test_h_mode_order_bit(first, second, distance):
    word = h_word(first, second, 1, [0, 1, 2, 3] * 4)
    mode, texels = rgb8(word)
    assert mode == etc2.H_MODE
    step = etc2.DISTANCES[distance]
    first8 = [etc2.extend(c, 4) for c in first]
    assert channels(texels[0])[:3] == [etc2.clamp(c + step) for c in first8]
    assert channels(texels[1])[:3] == [etc2.clamp(c - step) for c in first8]


# planar

def planar_word(origin, horizontal, vertical):
    word = fields(
        (62, 57, origin[0]), (56, 56, origin[1] >> 6), (54, 49, origin[1] & 63),
        (48, 48, origin[2] >> 5), (44, 43, (origin[2] >> 3) & 3),
        (41, 39, origin[2] & 7), (38, 34, horizontal[0] >> 1), (33, 33, 1),
        (32, 32, horizontal[0] & 1), (31, 25, horizontal[1]), (24, 19, horizontal[2]),
        (18, 13, vertical[0]), (12, 6, vertical[1]), (5, 0, vertical[2]),
    )
    return force(word, (63, 55, 47, 46, 45, 42), etc2.PLANAR)


def test_planar_corner_and_midpoints():
    origin, horizontal, vertical = (20, 100, 31), (50, 3, 62), (7, 77, 30)
    mode, texels = rgb8(planar_word(origin, horizontal, vertical))
    assert mode == etc2.PLANAR
    widths = (6, 7, 6)
    o = [etc2.extend(c, w) for c, w in zip(origin, widths)]
    h = [etc2.extend(c, w) for c, w in zip(horizontal, widths)]
    v = [etc2.extend(c, w) for c, w in zip(vertical, widths)]
    assert channels(texels[0])[:3] == o
    assert channels(texels[2])[:3] == [(a + b + 1) >> 1 for a, b in zip(o, h)]
    assert channels(texels[8])[:3] == [(a + b + 1) >> 1 for a, b in zip(o, v)]


def test_planar_uniform():
    _, texels = rgb8(planar_word((45, 90, 13), (45, 90, 13), (45, 90, 13)))
    assert {tuple(channels(texel)) for texel in texels} == {(182, 181, 52, 255)}


@pytest.mark.parametrize("channel", range(3))
def test_planar_clamps_each_channel(channel):
    maximum = (63, 127, 63)
    low = [32, 64, 32]
    high = [32, 64, 32]
    low_h = list(low)
    high_h = list(high)
    low[channel] = maximum[channel]
    low_h[channel] = 0
    high[channel] = 0
    high_h[channel] = maximum[channel]
    _, texels = rgb8(planar_word(low, low_h, low_h))
    assert channels(texels[15])[channel] == 0
    _, texels = rgb8(planar_word(high, high_h, high_h))
    assert channels(texels[15])[channel] == 255


# eac alpha

def alpha_word(base, multiplier, table, values):
    word = fields((63, 56, base), (55, 52, multiplier), (51, 48, table))
    for y in range(4):
        for x in range(4):
            i = 4 * x + y
            word |= values[4 * y + x] << (45 - 3 * i)
    return word


def test_alpha_index_order_and_table():
    values = [(x + 3 * y) % 8 for y in range(4) for x in range(4)]
    _, texels = rgba8(alpha_word(128, 2, 9, values), 0)
    table = etc2.EAC_MODIFIERS[9]
    assert [channels(t)[3] for t in texels] == [128 + 2 * table[v] for v in values]


def test_alpha_multiplier_zero_is_base():
    _, texels = rgba8(alpha_word(77, 0, 0, list(range(8)) * 2), 0)
    assert {channels(t)[3] for t in texels} == {77}


def test_alpha_clamps_at_both_ends():
    _, texels = rgba8(alpha_word(100, 15, 0, [3] * 16), 0)
    assert {channels(t)[3] for t in texels} == {0}
    _, texels = rgba8(alpha_word(200, 15, 0, [7] * 16), 0)
    assert {channels(t)[3] for t in texels} == {255}


def test_rgb8_alpha_is_opaque():
    _, texels = rgb8(0x0123456789ABCDEF)
    assert all(texel >> 24 == 255 for texel in texels)


# l1 byte lanes

def test_l1_lanes_carry_memory_bytes():
    data = list(range(16))
    value = etc2.l1_data(data)
    assert value & 0xFF == 0
    assert (value >> 120) & 0xFF == 15
    assert etc2.memory_bytes(value, True) == data
    assert etc2.memory_bytes(value, False) == data[:8]


def test_rgba8_colour_comes_from_upper_half():
    color = t_word((15, 1, 2), (8, 9, 10), 5, [0] * 16)
    alpha = alpha_word(9, 0, 0, [0] * 16)
    value = etc2.l1_data(list(alpha.to_bytes(8, "big")) + list(color.to_bytes(8, "big")))
    data = etc2.memory_bytes(value, True)
    mode, texels = etc2.decode(data, True)
    assert mode == etc2.T_MODE
    assert channels(texels[0]) == [255, 17, 34, 9]


# committed vectors

def read_lines(name):
    return (CASES / name).read_text().splitlines()


def test_committed_vectors_are_current(tmp_path):
    subprocess.run(
        [sys.executable, str(pathlib.Path(generate_vectors.__file__)), "--output", str(tmp_path)],
        check=True,
    )
    for name in (
        "etc2_rgb8_blocks.hex",
        "etc2_rgb8_texels.hex",
        "etc2_rgba8_blocks.hex",
        "etc2_rgba8_texels.hex",
        "etc2_modes.txt",
    ):
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


@pytest.mark.parametrize("name, rgba", (("rgb8", False), ("rgba8", True)))
def test_vector_file_shape(name, rgba):
    blocks = read_lines(f"etc2_{name}_blocks.hex")
    texels = read_lines(f"etc2_{name}_texels.hex")
    assert len(blocks) == len(texels) == 512
    assert all(len(line) == 32 for line in blocks)
    assert all(len(line) == 128 for line in texels)
    if not rgba:
        assert all(line[:16] == "0" * 16 for line in blocks)
    for block, texel in zip(blocks, texels):
        data = etc2.memory_bytes(int(block, 16), rgba)
        assert int(texel, 16) == etc2.texel_line(etc2.decode(data, rgba)[1])


def test_directed_coverage():
    modes = [line.split() for line in read_lines("etc2_modes.txt")]
    assert len(modes) == 1024
    for name in ("rgb8", "rgba8"):
        found = {mode for fmt, _, mode, label in modes if fmt == name and label != "random"}
        assert found == {etc2.INDIVIDUAL, etc2.DIFFERENTIAL, etc2.T_MODE, etc2.H_MODE, etc2.PLANAR}

    blocks = [int(line, 16) for line in read_lines("etc2_rgba8_blocks.hex")]
    pairs = {((b >> 12) & 0xF, (b >> 8) & 0xF) for b in blocks[:256]}
    assert len(pairs) == 256

    colors = [int(line, 16) & (1 << 64) - 1 for line in read_lines("etc2_rgb8_blocks.hex")]
    words = [int.from_bytes(c.to_bytes(8, "little"), "big") for c in colors]
    h_distances = {
        (etc2.bits(w, 34, 34) << 2) | (etc2.bits(w, 32, 32) << 1) | etc2.h_order(w)
        for w in words[:113]
        if etc2.color_mode(w) == etc2.H_MODE
    }
    t_distances = {
        (etc2.bits(w, 35, 34) << 1) | etc2.bits(w, 32, 32)
        for w in words[:113]
        if etc2.color_mode(w) == etc2.T_MODE
    }
    assert h_distances == t_distances == set(range(8))

    red_sums = {
        etc2.bits(w, 63, 59) + etc2.signed3(etc2.bits(w, 58, 56)) < 0
        for w in words[:113]
        if etc2.color_mode(w) == etc2.T_MODE
    }
    assert red_sums == {False, True}


# cache beats and passes

def quad(level, x, y, dx=1, dy=1):
    return cache.Quad(level, x, x + dx, y, y + dy)


def label_fetch(level, bx, by):
    return [(level << 28) | (bx << 16) | (by << 4) | i for i in range(16)]


def test_beat_layout():
    request = cache.Request(0b11, (quad(0, 5, 9), quad(1, 2, 2)))
    enable, data = cache.beat(request, label_fetch)
    assert enable == 0b11
    for t, (level, x, y) in enumerate(
        [(0, 5, 9), (0, 6, 9), (0, 5, 10), (0, 6, 10), (1, 2, 2), (1, 3, 2), (1, 2, 3), (1, 3, 3)]
    ):
        texel = label_fetch(level, x >> 2, y >> 2)[4 * (y & 3) + (x & 3)]
        for c in range(4):
            assert (data >> (64 * c + 8 * t)) & 0xFF == (texel >> (8 * c)) & 0xFF


def test_disabled_quads_are_zero():
    request = cache.Request(0b01, (quad(0, 5, 9), quad(1, 2, 2)))
    _, data = cache.beat(request, label_fetch)
    for c in range(4):
        assert (data >> (64 * c + 32)) & 0xFFFFFFFF == 0
    assert cache.beat(cache.Request(0, request.quads), label_fetch) == (0, 0)
    assert cache.passes(cache.Request(0, request.quads)) == [[]]


@pytest.mark.parametrize(
    "request_, count",
    [
        (cache.Request(0b11, (quad(0, 0, 0), quad(1, 6, 2))), 1),
        (cache.Request(0b11, (quad(3, 9, 9), quad(3, 9, 9))), 1),
        (cache.Request(0b11, (quad(0, 5, 9), quad(1, 2, 2))), 2),
        (cache.Request(0b11, (quad(0, 3, 3), quad(1, 0, 0))), 2),
        (cache.Request(0b01, (cache.Quad(0, 11, 0, 0, 1), quad(0, 0, 0))), 2),
        (cache.Request(0b11, (cache.Quad(0, 11, 0, 0, 1), quad(1, 6, 6))), 3),
        (cache.Request(0b01, (cache.Quad(0, 2, 7, 0, 1), quad(0, 0, 0))), 2),
        (cache.Request(0b01, (quad(0, 3, 3), quad(0, 0, 0))), 1),
    ],
)
def test_pass_split(request_, count):
    split = cache.passes(request_)
    assert len(split) == count
    assert sorted(t for p in split for t in p) == cache.enabled_texels(request_)
    for texels in split:
        assert cache.fits_one_pass(request_, texels)


def test_stream_rates():
    hits = [cache.Request(0b11, (quad(0, 0, 0), quad(1, 6, 2)))] * 100
    conflicts = [cache.Request(0b11, (quad(0, 5, 9), quad(1, 2, 2)))] * 100
    assert cache.texels_per_kcycle(hits) == 8000
    assert cache.beats_per_cycle(hits) == 1
    assert cache.texels_per_kcycle(conflicts) == 4000
    assert cache.beats_per_cycle(conflicts) == 0.5
    assert cache.fill_blocks_per_kcycle(4) == 1000
    assert cache.all_miss_blocks_per_kcycle(4, 1) == pytest.approx(8000 / 9)
