"""Edge-case vectors for the SiLU epilogue unit test"""

import argparse
import random
import struct
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import mxarith as mx  # noqa: E402
import silu_table  # noqa: E402

TABLE = silu_table.table()
ZEROS = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000]
NANS = [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF]
INFINITIES = [0x7F800000, 0xFF800000]


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def make(sign, field, fraction):
    return (sign << 31) | (field << 23) | (fraction & 0x7FFFFF)


def fraction_of(odd):
    """Fraction field of a significand that holds the integer odd at its top."""
    return (odd << (24 - odd.bit_length())) & 0x7FFFFF


def significand(bits):
    field = (bits >> 23) & 255
    return (1 << 23) | (bits & 0x7FFFFF) if field else 0


def sigmoid(g):
    field = (g >> 23) & 255
    position = field - 150 + 13
    magnitude = significand(g)
    q13 = magnitude << position if position >= 0 else magnitude >> -position
    s_pos = silu_table.sigmoid_fixed(q13, TABLE)
    return 65536 - s_pos if g >> 31 and field else s_pos


# Case groups

def special_values():
    ordinary = [fp32(1.0), fp32(-1.0), fp32(3.5), fp32(-0.75), fp32(100.0), fp32(-7.25)]
    values = ZEROS + NANS + INFINITIES + ordinary
    return [(g, u) for g in values for u in values]


def segment_edges(rng):
    cases = []
    for idx in range(129):
        edge = fp32(idx / 8.0) if idx else fp32(2.0 ** -14)
        for delta in (-1, 0, 1):
            for sign in (0, 1):
                cases.append((((sign << 31) | edge) + delta, fp32(rng.uniform(-4.0, 4.0))))
    for value in (16.0, -16.0, 15.999, -15.999, 11.875, -11.875, -11.874, 1e-30, -1e-30):
        cases.append((fp32(value), fp32(1.0)))
        cases.append((fp32(value), fp32(-3.0)))
    return cases


def negative_tail(rng, count):
    """g from -6 to -12, where s is small and needs a long shift."""
    return [(fp32(-rng.uniform(6.0, 12.0)), make(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23)))
            for _ in range(count)]


def short_significands(rng, count):
    """Significands at the ends of their range, so that g * u sits near 1,
    2 or 4 times a power of two."""
    ends = [0, 1, 2, 0x7FFFFF, 0x7FFFFE, 0x400000, 0x200000]
    cases = []
    for _ in range(count):
        g = make(rng.getrandbits(1), rng.randint(100, 135), rng.choice(ends + [rng.getrandbits(23)]))
        u = make(rng.getrandbits(1), rng.randint(60, 190), rng.choice(ends))
        cases.append((g, u))
    return cases


def ties(rng, count):
    """g * u * s with eight bits, a one at the guard bit and nothing below it,
    or a single one a few places below it."""
    cases = []
    while len(cases) < count:
        small = rng.randrange(1, 16, 2)
        field = rng.choice([rng.randint(100, 135), rng.randint(1, 254), 129, 130])
        g = make(rng.getrandbits(1), field, fraction_of(small))
        s = sigmoid(g)
        if s == 0 or field == 255:
            continue
        factor = small * (s >> ((s & -s).bit_length() - 1))
        below = rng.choice([0, 0, 1, 2, 3, 6])
        patterns = [((2 * top + 1) << below) | (below > 0) for top in range(128, 256)]
        patterns = [pattern for pattern in patterns if pattern % factor == 0]
        if not patterns:
            continue
        u = make(rng.getrandbits(1), rng.randint(1, 254), fraction_of(rng.choice(patterns) // factor))
        cases.append((g, u))
    return cases


def range_edges(rng, count):
    """u chosen so that h lands near 2^-126 or 2^128."""
    cases = []
    while len(cases) < count:
        g = make(rng.getrandbits(1), rng.choice([rng.randint(100, 135), rng.randint(1, 254)]), rng.getrandbits(23))
        s = sigmoid(g)
        if s == 0 or (g >> 23) & 255 == 255:
            continue
        target = rng.choice([-128, -127, -126, -125, 126, 127, 128])
        g_exponent = ((g >> 23) & 255) - 127
        field = target - g_exponent - (s.bit_length() - 17) + 127 + rng.choice([-1, 0, 1])
        if not 1 <= field <= 254:
            continue
        fraction = rng.choice([0x7FFFFF, 0x7FFFFE, 0, rng.getrandbits(23)])
        cases.append((g, make(rng.getrandbits(1), field, fraction)))
    return cases


def carries(rng, count):
    """Products whose top eight bits are all ones and round up, some of them
    from just below 2^-126 and 2^128."""
    cases = []
    while len(cases) < count:
        g = make(rng.getrandbits(1), rng.randint(100, 135), rng.getrandbits(23))
        s = sigmoid(g)
        if s == 0:
            continue
        scale = significand(g) * s
        shift = 0
        while (511 << shift) // (2 * scale) < 1 << 23:
            shift += 1
        up_significand = -(-(511 << shift) // (2 * scale))
        if up_significand >> 24:
            continue
        target = rng.choice([-127, 127, rng.randint(-100, 100)])
        field = target + 317 - (scale * up_significand).bit_length() - ((g >> 23) & 255)
        if 1 <= field <= 254:
            cases.append((g, make(rng.getrandbits(1), field, up_significand)))
    return cases


# Classes of the expected results

def result_class(g, u, h):
    if h == mx.BF16_NAN:
        return "NaN"
    if (h & 0x7FFF) == 0x7F80:
        return "overflow"
    product = significand(g) * significand(u) * sigmoid(g)
    if product == 0:
        return "zero"
    if h == 0:
        return "underflow"
    rest_bits = product.bit_length() - 8
    rest = product & ((1 << rest_bits) - 1)
    if rest == 1 << (rest_bits - 1):
        return "tie"
    if rest >> (rest_bits - 1) and (rest & (rest - 1)) == 1 << (rest_bits - 1):
        return "guard and one sticky bit"
    if product >> rest_bits == 255 and (h & 0x7F) == 0:
        return "rounded up to 2^-126" if (h >> 7) & 255 == 1 else "carry into the exponent"
    return "ordinary"


def main():
    parser = argparse.ArgumentParser(description="Write edge-case SiLU vectors (g, u, h in hex).")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = special_values() + segment_edges(rng)
    cases += short_significands(rng, 3000) + negative_tail(rng, 2000) + ties(rng, 4000) + range_edges(rng, 4000) + carries(rng, 1000)
    if len(cases) % 2:
        cases.append((0, 0))

    classes = Counter()
    lines = []
    for g, u in cases:
        h = mx.silu_h(g, u)
        classes[result_class(g, u, h)] += 1
        lines.append(f"{g:08x} {u:08x} {h:04x}\n")
    Path(args.output).write_text("".join(lines))
    print(f"wrote {len(lines)} vectors to {args.output}")
    for name, number in sorted(classes.items()):
        print(f"  {name}: {number}")


if __name__ == "__main__":
    main()
