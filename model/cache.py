import collections

import etc2

Quad = collections.namedtuple("Quad", "level x0 x1 y0 y1")
Request = collections.namedtuple("Request", "quad_enable quads")

BANKS = 8
CLASSES = 4


def texel_coordinates(quad):
    return [(quad.x0, quad.y0), (quad.x1, quad.y0), (quad.x0, quad.y1), (quad.x1, quad.y1)]


def block_of(level, x, y):
    return (level, (x >> 2) & 0xFFF, (y >> 2) & 0xFFF)


def block_class(block):
    _, bx, by = block
    return ((by & 1) << 1) | (bx & 1)


def bank_of(x, y):
    return ((y & 3) << 1) | ((x >> 1) & 1)


def enabled_texels(request):
    return [t for t in range(8) if request.quad_enable >> (t // 4) & 1]


def texel_place(request, t):
    quad = request.quads[t // 4]
    x, y = texel_coordinates(quad)[t % 4]
    return block_of(quad.level, x, y), bank_of(x, y)


def fits_one_pass(request, texels):
    blocks = {}
    bank_users = collections.defaultdict(set)
    for t in texels:
        block, bank = texel_place(request, t)
        blocks[block] = block_class(block)
        bank_users[bank].add(block)
    distinct_classes = len(set(blocks.values())) == len(blocks)
    no_shared_bank = all(len(users) == 1 for users in bank_users.values())
    return distinct_classes and no_shared_bank


def passes(request):
    texels = enabled_texels(request)
    if not texels or fits_one_pass(request, texels):
        return [texels]

    split = []
    for q in range(2):
        quad_texels = [t for t in texels if t // 4 == q]
        if not quad_texels:
            continue
        if fits_one_pass(request, quad_texels):
            split.append(quad_texels)
            continue

        # one pass per distinct block, in order of first use
        by_block = collections.OrderedDict()
        for t in quad_texels:
            by_block.setdefault(texel_place(request, t)[0], []).append(t)
        split.extend(by_block.values())
    return split


def beat(request, fetch):
    data = 0
    for t in enabled_texels(request):
        quad = request.quads[t // 4]
        x, y = texel_coordinates(quad)[t % 4]
        texel = fetch(*block_of(quad.level, x, y))[4 * (y & 3) + (x & 3)]
        for c in range(4):
            data |= ((texel >> (8 * c)) & 0xFF) << (64 * c + 8 * t)
    return request.quad_enable, data


def beats(requests, fetch):
    return [beat(request, fetch) for request in requests]


def decoded_blocks(memory, rgba):
    cache = {}

    def fetch(level, bx, by):
        if (level, bx, by) not in cache:
            cache[level, bx, by] = etc2.decode(memory(level, bx, by), rgba)[1]
        return cache[level, bx, by]

    return fetch


def issue_cycles(requests):
    return sum(len(passes(request)) for request in requests)


def texels_per_kcycle(requests):
    # The request stage issues one pass a clock, so for a stream of hits
    # with tex_ready high the pass count bounds the delivery rate.
    texels = sum(len(enabled_texels(request)) for request in requests)
    return 1000 * texels / issue_cycles(requests)


def beats_per_cycle(requests):
    return len(requests) / issue_cycles(requests)


def fill_blocks_per_kcycle(decoders):
    return 1000 * decoders / 4


def all_miss_blocks_per_kcycle(decoders, reads_per_block):
    # Every new block takes eight bank writes and its reads from the same
    # single-port banks, which give eight accesses a clock.
    return 1000 * min(decoders / 4, 8 / (8 + reads_per_block))
