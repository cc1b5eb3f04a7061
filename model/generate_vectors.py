#!/usr/bin/env python3
# Writes the committed decode vectors in tests/cases. Run it from the
# repository root as "python3 model/generate_vectors.py" after any change to
# the model or the cases; the output is the same on every run because the
# random part uses a fixed seed.

import argparse
import itertools
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import etc2

BLOCKS = 512
SEED = 2718

INDIVIDUAL_FIELDS = ((63, 60), (55, 52), (47, 44), (59, 56), (51, 48), (43, 40))
DIFFERENTIAL_BASES = ((63, 59), (55, 51), (47, 43))
DIFFERENTIAL_DELTAS = ((58, 56), (50, 48), (42, 40))
FREE_BITS = {
    etc2.T_MODE: (63, 62, 61, 58),
    etc2.H_MODE: (63, 55, 54, 53, 50),
    etc2.PLANAR: (63, 55, 47, 46, 45, 42),
}
OVERFLOW_FIELDS = {
    etc2.T_MODE: ((63, 59), (58, 56)),
    etc2.H_MODE: ((55, 51), (50, 48)),
    etc2.PLANAR: ((47, 43), (42, 40)),
}


def put(word, high, low, value):
    mask = (1 << (high - low + 1)) - 1
    assert 0 <= value <= mask, (high, low, value)
    return (word & ~(mask << low)) | (value << low)


def put_indices(word, indices):
    for y in range(4):
        for x in range(4):
            value = indices[4 * y + x]
            i = 4 * x + y
            word = put(word, 16 + i, 16 + i, value >> 1)
            word = put(word, i, i, value & 1)
    return word


def pattern(shift, levels=4):
    return [(x + y + shift) % levels for y in range(4) for x in range(4)]


def to_bytes(word):
    return list(word.to_bytes(8, "big"))


def overflow_sign(word, mode):
    base, delta = OVERFLOW_FIELDS[mode]
    total = etc2.bits(word, *base) + etc2.signed3(etc2.bits(word, *delta))
    return -1 if total < 0 else 1


def fill_free_bits(word, mode, choose):
    # The unused bits of T, H and planar blocks are set so that exactly
    # the wanted channel overflows. Every layout has a setting that works,
    # often several, and choose picks one of them.
    free = FREE_BITS[mode]
    word = put(word, 33, 33, 1)
    candidates = []
    for values in itertools.product((0, 1), repeat=len(free)):
        for position, value in zip(free, values):
            word = put(word, position, position, value)
        if etc2.color_mode(word) == mode:
            candidates.append(word)
    assert candidates, hex(word)
    return choose(candidates)


def with_sign(mode, sign):
    def choose(candidates):
        matching = [word for word in candidates if overflow_sign(word, mode) == sign]
        return (matching or candidates)[0]

    return choose


def individual(first, second, tables, flip, indices):
    word = 0
    for (high, low), value in zip(INDIVIDUAL_FIELDS, list(first) + list(second)):
        word = put(word, high, low, value)
    word = put(word, 39, 37, tables[0])
    word = put(word, 36, 34, tables[1])
    word = put(word, 32, 32, flip)
    return put_indices(word, indices)


def differential(base, delta, tables, flip, indices):
    word = put(0, 33, 33, 1)
    for (high, low), value in zip(DIFFERENTIAL_BASES, base):
        word = put(word, high, low, value)
    for (high, low), value in zip(DIFFERENTIAL_DELTAS, delta):
        word = put(word, high, low, value & 7)
    word = put(word, 39, 37, tables[0])
    word = put(word, 36, 34, tables[1])
    word = put(word, 32, 32, flip)
    word = put_indices(word, indices)
    assert etc2.color_mode(word) == etc2.DIFFERENTIAL
    return word


def t_block(first, second, distance, indices, sign):
    word = put(0, 60, 59, first[0] >> 2)
    word = put(word, 57, 56, first[0] & 3)
    word = put(word, 55, 52, first[1])
    word = put(word, 51, 48, first[2])
    word = put(word, 47, 44, second[0])
    word = put(word, 43, 40, second[1])
    word = put(word, 39, 36, second[2])
    word = put(word, 35, 34, distance >> 1)
    word = put(word, 32, 32, distance & 1)
    word = put_indices(word, indices)
    return fill_free_bits(word, etc2.T_MODE, with_sign(etc2.T_MODE, sign))


def h_block(first, second, distance_high, indices, sign):
    word = put(0, 62, 59, first[0])
    word = put(word, 58, 56, first[1] >> 1)
    word = put(word, 52, 52, first[1] & 1)
    word = put(word, 51, 51, first[2] >> 3)
    word = put(word, 49, 47, first[2] & 7)
    word = put(word, 46, 43, second[0])
    word = put(word, 42, 40, second[1] >> 1)
    word = put(word, 39, 39, second[1] & 1)
    word = put(word, 38, 35, second[2])
    word = put(word, 34, 34, distance_high >> 1)
    word = put(word, 32, 32, distance_high & 1)
    word = put_indices(word, indices)
    return fill_free_bits(word, etc2.H_MODE, with_sign(etc2.H_MODE, sign))


def planar_block(origin, horizontal, vertical, sign):
    word = put(0, 62, 57, origin[0])
    word = put(word, 56, 56, origin[1] >> 6)
    word = put(word, 54, 49, origin[1] & 63)
    word = put(word, 48, 48, origin[2] >> 5)
    word = put(word, 44, 43, (origin[2] >> 3) & 3)
    word = put(word, 41, 39, origin[2] & 7)
    word = put(word, 38, 34, horizontal[0] >> 1)
    word = put(word, 32, 32, horizontal[0] & 1)
    word = put(word, 31, 25, horizontal[1])
    word = put(word, 24, 19, horizontal[2])
    word = put(word, 18, 13, vertical[0])
    word = put(word, 12, 6, vertical[1])
    word = put(word, 5, 0, vertical[2])
    return fill_free_bits(word, etc2.PLANAR, with_sign(etc2.PLANAR, sign))


def alpha_block(base, multiplier, table, indices):
    word = put(0, 63, 56, base)
    word = put(word, 55, 52, multiplier)
    word = put(word, 51, 48, table)
    for y in range(4):
        for x in range(4):
            i = 4 * x + y
            word = put(word, 47 - 3 * i, 45 - 3 * i, indices[4 * y + x])
    return word


def directed_color():
    cases = []

    # individual
    for flip in (0, 1):
        for table in range(8):
            first = (table, 15 - table, (3 * table + 5) % 16)
            second = ((5 * table + 2) % 16, (table + 9) % 16, 15 - (2 * table) % 16)
            indices = pattern(table)
            word = individual(first, second, (table, 7 - table), flip, indices)
            cases.append((word, f"individual-flip{flip}-tables{table}{7 - table}"))
    for flip in (0, 1):
        word = individual((0, 0, 0), (15, 15, 15), (7, 7), flip, pattern(flip))
        cases.append((word, f"individual-clamp-flip{flip}"))
    word = individual((6, 6, 6), (6, 6, 6), (0, 0), 0, [0] * 16)
    cases.append((word, "individual-uniform"))

    # differential
    for flip in (0, 1):
        for table in range(8):
            base = (8 + table, 20 - table, 12 + flip)
            delta = ((table % 8) - 4, 3 - table % 8, (table + 2) % 8 - 4)
            indices = pattern(table + 1)
            word = differential(base, delta, (7 - table, table), flip, indices)
            cases.append((word, f"differential-flip{flip}-tables{7 - table}{table}"))
    for d in range(-4, 4):
        delta = (d, (d + 7) % 8 - 4, (d + 9) % 8 - 4)
        word = differential((14, 17, 15), delta, (d + 4, 3 - d % 4), d & 1, pattern(d))
        cases.append((word, f"differential-delta{d + 4}"))
    edges = ((0, 0), (4, -4), (31, 0), (28, 3), (0, 3), (31, -4))
    for channel in range(3):
        for n, (base_value, delta_value) in enumerate(edges):
            base = [16, 16, 16]
            delta = [0, 0, 0]
            base[channel] = base_value
            delta[channel] = delta_value
            word = differential(base, delta, (7, 7 - n), n & 1, pattern(n))
            cases.append((word, f"differential-edge-{'rgb'[channel]}{base_value}{delta_value:+d}"))

    # t mode
    # R1a + R1b below 4 can only underflow, above 3 only overflow
    under = (0, 1, 2, 3, 4, 5, 8, 9)
    over = (7, 10, 11, 13, 14, 15, 11, 7)
    for distance in range(8):
        for sign, red in ((-1, under[distance]), (1, over[distance])):
            first = (red, 15 - distance, (distance * 5) % 16)
            second = ((distance * 7 + 3) % 16, distance + 4, 13 - distance)
            word = t_block(first, second, distance, pattern(distance + sign), sign)
            assert overflow_sign(word, etc2.T_MODE) == sign
            cases.append((word, f"t-distance{distance}-{'under' if sign < 0 else 'over'}"))
    for distance, second in ((7, (15, 15, 15)), (7, (0, 0, 0)), (4, (15, 0, 15)), (4, (0, 15, 0))):
        word = t_block((8, 8, 8), second, distance, pattern(0), 1)
        cases.append((word, "t-clamp"))

    # h mode
    for distance_high in range(4):
        for order in (0, 1):
            low = (3 + distance_high, 7, 2 * distance_high)
            high = (11 - distance_high, 5, 15)
            first, second = (high, low) if order else (low, high)
            sign = 1 if order else -1
            word = h_block(first, second, distance_high, pattern(distance_high), sign)
            cases.append((word, f"h-distance{2 * distance_high + order}"))
    for first, second in (
        ((9, 4, 12), (9, 4, 12)),
        ((9, 4, 12), (9, 4, 11)),
        ((9, 4, 12), (9, 5, 0)),
        ((0, 0, 0), (0, 0, 1)),
    ):
        word = h_block(first, second, 1, pattern(3), 1)
        cases.append((word, "h-order"))
    for first, second in (((15, 15, 15), (0, 0, 0)), ((0, 15, 0), (15, 0, 15))):
        word = h_block(first, second, 3, pattern(1), -1)
        cases.append((word, "h-clamp"))

    # planar
    for channel in range(3):
        maximum = (63, 127, 63)
        for clamp_high in (0, 1):
            origin = [32, 64, 32]
            horizontal = [30, 60, 34]
            vertical = [34, 70, 28]
            if clamp_high:
                origin[channel] = 0
                horizontal[channel] = maximum[channel]
                vertical[channel] = maximum[channel]
            else:
                origin[channel] = maximum[channel]
                horizontal[channel] = 0
                vertical[channel] = 0
            word = planar_block(origin, horizontal, vertical, 1 - 2 * clamp_high)
            cases.append((word, f"planar-clamp-{'rgb'[channel]}{255 if clamp_high else 0}"))
    for origin, horizontal, vertical in (
        ((0, 0, 0), (63, 127, 63), (63, 127, 63)),
        ((63, 127, 63), (0, 0, 0), (0, 0, 0)),
        ((0, 0, 0), (0, 0, 0), (0, 0, 0)),
        ((63, 127, 63), (63, 127, 63), (63, 127, 63)),
        ((10, 100, 50), (63, 0, 20), (0, 127, 40)),
        ((21, 42, 63), (42, 84, 0), (63, 126, 21)),
    ):
        for sign in (-1, 1):
            word = planar_block(origin, horizontal, vertical, sign)
            cases.append((word, "planar-corners"))

    return cases


def random_color(rng, kind):
    word = rng.getrandbits(64)
    if kind == 0:
        return word
    if kind == 1:
        return put(word, 33, 33, 0)
    if kind == 2:
        while etc2.color_mode(put(word, 33, 33, 1)) != etc2.DIFFERENTIAL:
            word = rng.getrandbits(64)
        return put(word, 33, 33, 1)
    mode = (etc2.T_MODE, etc2.H_MODE, etc2.PLANAR)[kind - 3]
    return fill_free_bits(word, mode, rng.choice)


def directed_alpha(rng):
    cases = []
    for multiplier in range(16):
        for table in range(16):
            base = (0, 255, 128, rng.randrange(256))[(table + multiplier) % 4]
            indices = pattern(table + multiplier, 8)
            word = alpha_block(base, multiplier, table, indices)
            cases.append((word, f"alpha-multiplier{multiplier}-table{table}-base{base}"))
    return cases


def rgb8_blocks(rng):
    blocks = [(to_bytes(word), label) for word, label in directed_color()]
    while len(blocks) < BLOCKS:
        kind = len(blocks) % 6
        blocks.append((to_bytes(random_color(rng, kind)), "random"))
    return blocks


def rgba8_blocks(rng):
    colors = directed_color()
    blocks = []
    for n, (alpha, label) in enumerate(directed_alpha(rng)):
        color, color_label = colors[n % len(colors)]
        blocks.append((to_bytes(alpha) + to_bytes(color), f"{label}+{color_label}"))
    while len(blocks) < BLOCKS:
        kind = len(blocks) % 6
        alpha = rng.getrandbits(64)
        blocks.append((to_bytes(alpha) + to_bytes(random_color(rng, kind)), "random"))
    return blocks


def write(directory):
    rng = random.Random(SEED)
    modes = []
    for name, rgba, blocks in (
        ("rgb8", False, rgb8_blocks(rng)),
        ("rgba8", True, rgba8_blocks(rng)),
    ):
        block_lines = []
        texel_lines = []
        for n, (data, label) in enumerate(blocks):
            mode, texels = etc2.decode(data, rgba)
            block_lines.append(f"{etc2.l1_data(data):032x}\n")
            texel_lines.append(f"{etc2.texel_line(texels):0128x}\n")
            modes.append(f"{name} {n} {mode} {label}\n")
        (directory / f"etc2_{name}_blocks.hex").write_text("".join(block_lines))
        (directory / f"etc2_{name}_texels.hex").write_text("".join(texel_lines))
    (directory / "etc2_modes.txt").write_text("".join(modes))


def main():
    parser = argparse.ArgumentParser()
    default = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--output", type=pathlib.Path, default=default)
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)
    write(arguments.output)


if __name__ == "__main__":
    main()
