INDIVIDUAL = "individual"
DIFFERENTIAL = "differential"
T_MODE = "t"
H_MODE = "h"
PLANAR = "planar"

# Khronos Data Format Specification, section on ETC1 compressed texture image
# formats, intensity modifier sets. Each row is (a, b), and pixel index values
# 0 to 3 give +a, +b, -a and -b.
MODIFIER_PAIRS = (
    (2, 8),
    (5, 17),
    (9, 29),
    (13, 42),
    (18, 60),
    (24, 80),
    (33, 106),
    (47, 183),
)

# distance table of the T and H modes
DISTANCES = (3, 6, 11, 16, 23, 32, 41, 64)

# Khronos Data Format Specification, section on ETC2 compressed texture image
# formats, format RGBA ETC2, intensity modifier sets for alpha.
EAC_MODIFIERS = (
    (-3, -6, -9, -15, 2, 5, 8, 14),
    (-3, -7, -10, -13, 2, 6, 9, 12),
    (-2, -5, -8, -13, 1, 4, 7, 12),
    (-2, -4, -6, -13, 1, 3, 5, 12),
    (-3, -6, -8, -12, 2, 5, 7, 11),
    (-3, -7, -9, -11, 2, 6, 8, 10),
    (-4, -7, -8, -11, 3, 6, 7, 10),
    (-3, -5, -8, -11, 2, 4, 7, 10),
    (-2, -6, -8, -10, 1, 5, 7, 9),
    (-2, -5, -8, -10, 1, 4, 7, 9),
    (-2, -4, -8, -10, 1, 3, 7, 9),
    (-2, -5, -7, -10, 1, 4, 6, 9),
    (-3, -4, -7, -10, 2, 3, 6, 9),
    (-1, -2, -3, -10, 0, 1, 2, 9),
    (-4, -6, -8, -9, 3, 5, 7, 8),
    (-3, -5, -7, -9, 2, 4, 6, 8),
)


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed3(value):
    return value - 8 if value & 4 else value


def clamp(value):
    return max(0, min(255, value))


def extend(value, width):
    return ((value << (8 - width)) | (value >> (2 * width - 8))) & 0xFF


def block_word(data):
    return int.from_bytes(bytes(data), "big")


def color_mode(word):
    if not bits(word, 33, 33):
        return INDIVIDUAL

    # Khronos Data Format Specification, section on ETC2 compressed texture
    # image formats, format RGB ETC2. With the differential bit set, R + dR
    # outside 0 to 31 selects T mode. Otherwise G + dG outside that range
    # selects H mode, then B + dB selects planar mode.
    red = bits(word, 63, 59) + signed3(bits(word, 58, 56))
    green = bits(word, 55, 51) + signed3(bits(word, 50, 48))
    blue = bits(word, 47, 43) + signed3(bits(word, 42, 40))
    if not 0 <= red <= 31:
        return T_MODE
    if not 0 <= green <= 31:
        return H_MODE
    if not 0 <= blue <= 31:
        return PLANAR
    return DIFFERENTIAL


def pixel_index(word, x, y):
    i = 4 * x + y
    return (bits(word, 16 + i, 16 + i) << 1) | bits(word, i, i)


def base_colors_etc1(word, mode):
    if mode == INDIVIDUAL:
        first = [extend(bits(word, high, high - 3), 4) for high in (63, 55, 47)]
        second = [extend(bits(word, high, high - 3), 4) for high in (59, 51, 43)]
        return first, second

    first = []
    second = []
    for high in (63, 55, 47):
        base = bits(word, high, high - 4)
        delta = signed3(bits(word, high - 5, high - 7))
        first.append(extend(base, 5))
        second.append(extend(base + delta, 5))
    return first, second


def decode_etc1_style(word, mode):
    first, second = base_colors_etc1(word, mode)
    tables = (bits(word, 39, 37), bits(word, 36, 34))
    flip = bits(word, 32, 32)

    texels = {}
    for y in range(4):
        for x in range(4):
            subblock = (y >= 2) if flip else (x >= 2)
            base = second if subblock else first
            small, large = MODIFIER_PAIRS[tables[subblock]]
            modifier = (small, large, -small, -large)[pixel_index(word, x, y)]
            texels[x, y] = [clamp(channel + modifier) for channel in base]
    return texels


def t_colors(word):
    red = (bits(word, 60, 59) << 2) | bits(word, 57, 56)
    first = [extend(red, 4), extend(bits(word, 55, 52), 4), extend(bits(word, 51, 48), 4)]
    second = [extend(bits(word, high, high - 3), 4) for high in (47, 43, 39)]
    distance = DISTANCES[(bits(word, 35, 34) << 1) | bits(word, 32, 32)]
    return [
        first,
        [clamp(channel + distance) for channel in second],
        second,
        [clamp(channel - distance) for channel in second],
    ]


def h_bases(word):
    green = (bits(word, 58, 56) << 1) | bits(word, 52, 52)
    blue = (bits(word, 51, 51) << 3) | bits(word, 49, 47)
    first = [extend(bits(word, 62, 59), 4), extend(green, 4), extend(blue, 4)]
    green2 = (bits(word, 42, 40) << 1) | bits(word, 39, 39)
    second = [extend(bits(word, 46, 43), 4), extend(green2, 4), extend(bits(word, 38, 35), 4)]
    return first, second


def h_order(word):
    # Khronos Data Format Specification, section on ETC2 compressed texture
    # image formats, format RGB ETC2, H mode. The least significant bit of
    # the distance index is not stored. It is 1 when the first base colour,
    # read as R*65536 + G*256 + B, is at least the second.
    first, second = h_bases(word)
    return int(first >= second)


def h_colors(word):
    first, second = h_bases(word)
    distance = DISTANCES[(bits(word, 34, 34) << 2) | (bits(word, 32, 32) << 1) | h_order(word)]
    return [
        [clamp(channel + distance) for channel in first],
        [clamp(channel - distance) for channel in first],
        [clamp(channel + distance) for channel in second],
        [clamp(channel - distance) for channel in second],
    ]


def planar_colors(word):
    origin = [
        extend(bits(word, 62, 57), 6),
        extend((bits(word, 56, 56) << 6) | bits(word, 54, 49), 7),
        extend((bits(word, 48, 48) << 5) | (bits(word, 44, 43) << 3) | bits(word, 41, 39), 6),
    ]
    horizontal = [
        extend((bits(word, 38, 34) << 1) | bits(word, 32, 32), 6),
        extend(bits(word, 31, 25), 7),
        extend(bits(word, 24, 19), 6),
    ]
    vertical = [
        extend(bits(word, 18, 13), 6),
        extend(bits(word, 12, 6), 7),
        extend(bits(word, 5, 0), 6),
    ]
    return origin, horizontal, vertical


def decode_planar(word):
    origin, horizontal, vertical = planar_colors(word)
    texels = {}
    for y in range(4):
        for x in range(4):
            texels[x, y] = [
                clamp((x * (h - o) + y * (v - o) + 4 * o + 2) >> 2)
                for o, h, v in zip(origin, horizontal, vertical)
            ]
    return texels


def decode_color(word):
    mode = color_mode(word)
    if mode in (INDIVIDUAL, DIFFERENTIAL):
        return mode, decode_etc1_style(word, mode)
    if mode == PLANAR:
        return mode, decode_planar(word)

    colors = t_colors(word) if mode == T_MODE else h_colors(word)
    texels = {}
    for y in range(4):
        for x in range(4):
            texels[x, y] = list(colors[pixel_index(word, x, y)])
    return mode, texels


def decode_alpha(word):
    base = bits(word, 63, 56)
    multiplier = bits(word, 55, 52)
    modifiers = EAC_MODIFIERS[bits(word, 51, 48)]

    # A multiplier of 0 is decoded by the formula, which gives the base
    # codeword for every texel. The OpenGL ES 3.0 specification, annex on
    # ETC2/EAC compressed texture image formats, forbids it in an encoder
    # but requires a decoder of 8-bit alpha to handle it so. Only the 11-bit
    # EAC formats treat multiplier 0 specially.
    alpha = {}
    for y in range(4):
        for x in range(4):
            index = bits(word, 47 - 3 * (4 * x + y), 45 - 3 * (4 * x + y))
            alpha[x, y] = clamp(base + modifiers[index] * multiplier)
    return alpha


def pack(red, green, blue, alpha):
    return (alpha << 24) | (blue << 16) | (green << 8) | red


def decode_rgb8(data):
    mode, colors = decode_color(block_word(data[0:8]))
    texels = [pack(*colors[i % 4, i // 4], 255) for i in range(16)]
    return mode, texels


def decode_rgba8(data):
    alpha = decode_alpha(block_word(data[0:8]))
    mode, colors = decode_color(block_word(data[8:16]))
    texels = [pack(*colors[i % 4, i // 4], alpha[i % 4, i // 4]) for i in range(16)]
    return mode, texels


def decode(data, rgba):
    return decode_rgba8(data) if rgba else decode_rgb8(data)


def l1_data(data):
    return int.from_bytes(bytes(data), "little")


def memory_bytes(value, rgba):
    return list(value.to_bytes(16, "little")[: 16 if rgba else 8])


def texel_line(texels):
    value = 0
    for i, texel in enumerate(texels):
        value |= texel << (32 * i)
    return value
