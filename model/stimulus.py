"""Random operands for the arithmetic tests and vectors"""

import mxarith as mx

PRODUCTS = sorted(
    {(mx.E2M1_MAGNITUDE[w] * mx.E4M3_MAGNITUDE[a], w, a) for w in range(1, 8) for a in range(1, 127)},
    reverse=True,
)
LARGEST_SUM = 26 * PRODUCTS[0][0]


# Floats

def random_fp32(rng, center=127, spread=8):
    kind = rng.random()
    if kind < 0.02:
        return rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001])
    if kind < 0.04:
        return rng.choice([0, 0x80000000, 0x00000001, 0x807FFFFF])
    if kind < 0.07:
        return rng.choice([0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000, 0x00800001])
    field = min(254, max(1, center + rng.randint(-spread, spread)))
    return (rng.getrandbits(1) << 31) | (field << 23) | rng.getrandbits(23)


def random_bf16(rng, center, spread):
    kind = rng.random()
    if kind < 0.05:
        return 0
    if kind < 0.08:
        return rng.choice([0x7F80, 0xFF80, 0x7FC0])
    field = min(254, max(1, center + rng.randint(-spread, spread)))
    return (rng.getrandbits(1) << 15) | (field << 7) | rng.getrandbits(7)


# Blocks

def random_a_codes(rng):
    style = rng.random()
    if style < 0.3:
        return [rng.randrange(256) for _ in range(32)]
    if style < 0.6:
        return [(rng.getrandbits(1) << 7) | (rng.randint(12, 15) << 3) | rng.randrange(7) for _ in range(32)]
    if style < 0.8:
        return [(rng.getrandbits(1) << 7) | rng.randrange(16) for _ in range(32)]
    return [rng.choice([0x00, 0x80, 0x38, 0xB8, 0x7E, 0xFE]) for _ in range(32)]


def random_scales(rng):
    style = rng.random()
    if style < 0.6:
        return rng.randint(117, 137), rng.randint(117, 137)
    if style < 0.75:
        return rng.randint(230, 254), rng.randint(230, 254)
    if style < 0.9:
        return rng.randint(0, 30), rng.randint(0, 30)
    return rng.randrange(256), rng.randrange(256)


def codes_for_sum(target):
    """Return 32 weight codes and 32 activation codes whose product sum is target."""
    pairs = []
    rest = abs(target)
    while rest and len(pairs) < 32:
        product, w, a = next(p for p in PRODUCTS if p[0] <= rest)
        pairs.append((w | (8 if target < 0 else 0), a))
        rest -= product
    if rest:
        raise ValueError(f"no 32-element decomposition of {target}")
    pairs += [(0, 0)] * (32 - len(pairs))
    return [w for w, _ in pairs], [a for _, a in pairs]


def random_block_pair(rng):
    """Return (w_codes, w_scale, a_codes, a_scale) of a random block product."""
    w_codes = [rng.randrange(16) for _ in range(32)]
    a_codes = random_a_codes(rng)
    w_scale, a_scale = random_scales(rng)
    if rng.random() < 0.05:
        a_codes[rng.randrange(32)] = rng.choice([0x7F, 0xFF])
    if rng.random() < 0.03:
        w_scale = 255
    return w_codes, w_scale, a_codes, a_scale


def rounding_block_pair(rng):
    """Return a block pair whose exact sum has 25 to 27 bits, often a tie."""
    shift = rng.randint(1, 3)
    target = rng.randrange(1 << 23, 1 << 24) << shift
    target |= rng.choice([1 << (shift - 1), (1 << (shift - 1)) + rng.getrandbits(shift - 1), rng.getrandbits(shift)])
    target = min(target, LARGEST_SUM)
    w_codes, a_codes = codes_for_sum(-target if rng.getrandbits(1) else target)
    return w_codes, rng.randint(100, 154), a_codes, rng.randint(100, 154)


# Operand pairs

def add_pair(rng):
    a = random_fp32(rng, rng.choice([127, 1, 3, 253]), rng.choice([0, 1, 2, 30]))
    style = rng.random()
    if style < 0.3:
        b = a ^ 0x80000000 ^ rng.getrandbits(3)
    elif style < 0.5:
        b = (a & 0xFF800000) ^ 0x80000000 | rng.getrandbits(23)
    else:
        b = random_fp32(rng, (a >> 23) & 255 or 1, rng.choice([0, 1, 25, 30]))
    return a, b


def silu_pair(rng):
    g = random_fp32(rng, rng.choice([127, 129, 131, 120, 110]), 4)
    u = random_fp32(rng, rng.choice([127, 120, 135, 250, 2]), 4)
    return g, u


def h_chunk(rng):
    center = rng.choice([127, 5, 9, 250, 130])
    spread = rng.choice([0, 1, 4, 12])
    h_values = [random_bf16(rng, center, spread) for _ in range(32)]
    if rng.random() > 0.1:
        h_values = [h if (h >> 7) & 255 != 255 else 0 for h in h_values]
    return h_values
