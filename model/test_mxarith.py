"""Self-test of the bit-exact arithmetic against exact rationals"""

import argparse
import bisect
import random
import sys
from fractions import Fraction

import mxarith
import silu_table
from stimulus import add_pair, codes_for_sum, h_chunk, random_block_pair, random_fp32, rounding_block_pair, silu_pair

NAN = "nan"
E2M1_VALUE = [Fraction(n, 2) for n in (0, 1, 2, 3, 4, 6, 8, 12)]


# Exact decoding

def e2m1_value(code):
    value = E2M1_VALUE[code & 7]
    return -value if code & 8 else value


def e4m3_value(code):
    exponent = (code >> 3) & 15
    mantissa = code & 7
    if exponent == 0:
        value = Fraction(mantissa, 512)
    else:
        value = Fraction(8 + mantissa, 8) * Fraction(2) ** (exponent - 7)
    return -value if code & 0x80 else value


def float_value(bits, fraction_bits):
    """Return a Fraction, NAN, or a signed infinity as +-1 in a tuple."""
    exponent_field = (bits >> fraction_bits) & 255
    fraction = bits & ((1 << fraction_bits) - 1)
    negative = (bits >> (fraction_bits + 8)) & 1
    if exponent_field == 255:
        return NAN if fraction else ("inf", -1 if negative else 1)
    if exponent_field == 0:
        return Fraction(0)
    value = Fraction((1 << fraction_bits) + fraction) * Fraction(2) ** (exponent_field - 127 - fraction_bits)
    return -value if negative else value


# Exact rounding

def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def round_half_even(value):
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    return whole


def to_float(value, fraction_bits):
    if value == 0:
        return 0
    sign = (1 << (fraction_bits + 8)) if value < 0 else 0
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    significand = round_half_even(magnitude / Fraction(2) ** (exponent - fraction_bits))
    if significand == 1 << (fraction_bits + 1):
        significand >>= 1
        exponent += 1
    if exponent > 127:
        return sign | (255 << fraction_bits)
    if exponent < -126:
        return 0
    return sign | ((exponent + 127) << fraction_bits) | (significand - (1 << fraction_bits))


# Reference operations

def exact_block_product(w_codes, w_scale, a_codes, a_scale):
    if w_scale == 255 or a_scale == 255 or any((a & 0x7F) == 0x7F for a in a_codes):
        return mxarith.FP32_NAN
    total = sum(e2m1_value(w) * e4m3_value(a) for w, a in zip(w_codes, a_codes))
    return to_float(total * Fraction(2) ** (w_scale + a_scale - 254), 23)


def exact_add(a, b):
    x = float_value(a, 23)
    y = float_value(b, 23)
    if x == NAN or y == NAN:
        return mxarith.FP32_NAN
    if isinstance(x, tuple) and isinstance(y, tuple):
        return a if x == y else mxarith.FP32_NAN
    if isinstance(x, tuple):
        return a
    if isinstance(y, tuple):
        return b
    return to_float(x + y, 23)


def exact_row_result(products):
    partial = [0, 0, 0, 0]
    for r in range(4):
        for k in range(r, len(products), 4):
            partial[r] = products[k] if k == r else exact_add(partial[r], products[k])
    return exact_add(exact_add(partial[0], partial[1]), exact_add(partial[2], partial[3]))


def exact_store(bits, saturate):
    value = float_value(bits, 23)
    if saturate and isinstance(value, tuple):
        return to_float(value[1] * (2 - Fraction(2) ** -23) * Fraction(2) ** 127, 23)
    return bits


def exact_down_sum(products, saturate=False):
    total = exact_store(products[0], saturate)
    for value in products[1:]:
        total = exact_store(exact_add(total, value), saturate)
    return total


def exact_sigmoid(magnitude, table):
    if magnitude >= 16:
        return 65536
    idx = int(magnitude * 8)
    frac = int(magnitude * 8192) % 1024
    return table[idx] + ((table[idx + 1] - table[idx]) * frac) // 1024


def exact_silu(g, u, table):
    x = float_value(g, 23)
    y = float_value(u, 23)
    if not isinstance(x, Fraction) or not isinstance(y, Fraction):
        return mxarith.BF16_NAN
    s_pos = exact_sigmoid(abs(x), table)
    s = 65536 - s_pos if g >> 31 else s_pos
    return to_float(x * y * s / 65536, 7)


def e4m3_grid():
    """Return grid magnitudes by code order, extended past 448 for rounding."""
    grid = [Fraction(m, 512) for m in range(8)]
    for exponent in range(1, 17):
        grid += [Fraction(8 + m, 8) * Fraction(2) ** (exponent - 7) for m in range(8)]
    return grid


GRID = e4m3_grid()


def exact_quantize(value):
    magnitude = abs(value)
    index = bisect.bisect_left(GRID, magnitude)
    if GRID[index] != magnitude:
        low, high = GRID[index - 1], GRID[index]
        below = magnitude - low < high - magnitude
        tie = magnitude - low == high - magnitude
        index = index - 1 if below or (tie and (index - 1) % 2 == 0) else index
    index = min(index, 0x7E)
    if index == 0:
        return 0
    return index | (0x80 if value < 0 else 0)


def exact_requantize(h_values):
    values = [float_value(h, 7) for h in h_values]
    if any(not isinstance(v, Fraction) for v in values):
        return [0] * 32, 255
    emax = max((h >> 7) & 255 for h in h_values)
    scale = max(emax - 8, 0)
    factor = Fraction(2) ** (127 - scale)
    return [exact_quantize(v * factor) for v in values], scale


# Checks

class Checker:
    def __init__(self):
        self.failures = 0
        self.counts = {}

    def expect(self, name, got, want, detail):
        self.counts[name] = self.counts.get(name, 0) + 1
        if got != want:
            self.failures += 1
            if self.failures <= 10:
                print(f"FAIL {name}: {detail} got {got} want {want}")


def check_block_product(rng, check, count):
    for _ in range(count):
        case = random_block_pair(rng)
        check.expect("block_product", hex(mxarith.block_product(*case)), hex(exact_block_product(*case)), case)

    # Check sums of 25 to 27 bits, which round, many of them ties
    for _ in range(count // 3):
        case = rounding_block_pair(rng)
        check.expect("block_product rounding", hex(mxarith.block_product(*case)), hex(exact_block_product(*case)), case)

    # Check ties and rounding at the ends of the exponent range
    for target in (2**25 - 1, 2**25 - 2, 2**25 + 2, 2**25 + 6, 2**26 + 4, 2**26 + 12, -(2**25 + 6), 2**24 + 1, 3):
        w_codes, a_codes = codes_for_sum(target)
        top = target.bit_length() - 1
        for scale_sum in (264 - top - 127, 264 - top - 126, 264 - top - 125, 264 - top + 126, 264 - top + 127, 264 - top + 128, 254):
            w_scale = min(254, max(0, scale_sum // 2))
            a_scale = scale_sum - w_scale
            if not 0 <= a_scale <= 254:
                continue
            got = mxarith.block_product(w_codes, w_scale, a_codes, a_scale)
            want = exact_block_product(w_codes, w_scale, a_codes, a_scale)
            check.expect("block_product edge", hex(got), hex(want), (target, w_scale, a_scale))

    # Check a few known values
    check.expect("block_product known", hex(mxarith.block_product([2] * 32, 127, [0x38] * 32, 127)), "0x42000000", "32 x 1.0")
    check.expect("block_product known", hex(mxarith.block_product([0] * 32, 127, [0x38] * 32, 127)), "0x0", "zero weights")
    check.expect("block_product known", hex(mxarith.block_product([7] * 32, 254, [0x7E] * 32, 254)), "0x7f800000", "overflow")
    check.expect("block_product known", hex(mxarith.block_product([15] * 32, 254, [0x7E] * 32, 254)), "0xff800000", "overflow")
    check.expect("block_product known", hex(mxarith.block_product([1] * 32, 0, [0x01] * 32, 0)), "0x0", "flush")
    check.expect("block_product known", hex(mxarith.block_product([2] * 32, 127, [0x38] * 32, 255)), "0x7fc00000", "NaN scale")


def check_add(rng, check, count):
    for _ in range(count):
        a, b = add_pair(rng)
        got = mxarith.fp32_add(a, b)
        check.expect("fp32_add", hex(got), hex(exact_add(a, b)), (hex(a), hex(b)))
        check.expect("fp32_add commutes", hex(mxarith.fp32_add(b, a)), hex(got), (hex(a), hex(b)))

    # Check ties, cancellation and flushing
    known = [
        (0x3F800000, 0x33800000, 0x3F800000),
        (0x3F800001, 0x33800000, 0x3F800002),
        (0x3F800000, 0xBF800000, 0x00000000),
        (0x00C00000, 0x80800000, 0x00000000),
        (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
        (0x7F800000, 0xFF800000, 0x7FC00000),
        (0x00000001, 0x80000000, 0x00000000),
        (0xFFC12345, 0x3F800000, 0x7FC00000),
    ]
    for a, b, want in known:
        check.expect("fp32_add known", hex(mxarith.fp32_add(a, b)), hex(want), (hex(a), hex(b)))


def check_orders(rng, check, count, saturate):
    for _ in range(count):
        products = [random_fp32(rng, 127, 12) for _ in range(rng.randint(1, 13))]
        check.expect("row_result", hex(mxarith.row_result(products)), hex(exact_row_result(products)), products)
        check.expect("down_sum", hex(mxarith.down_sum(products, saturate)), hex(exact_down_sum(products, saturate)),
                     products)


# Sums of a store under each rule: the frozen one, then the saturating one
STORE_KNOWN = [
    ([0x7F7FFFFF, 0x7F7FFFFF], 0x7F800000, 0x7F7FFFFF),
    ([0x7F7FFFFF, 0x73000000], 0x7F800000, 0x7F7FFFFF),
    ([0x7F7FFFFF, 0x72FFFFFF], 0x7F7FFFFF, 0x7F7FFFFF),
    ([0xFF7FFFFF, 0xFF7FFFFF], 0xFF800000, 0xFF7FFFFF),
    ([0x7F800000], 0x7F800000, 0x7F7FFFFF),
    ([0x3F800000, 0xFF800000], 0xFF800000, 0xFF7FFFFF),
    ([0x7F800000, 0xFF800000], 0x7FC00000, 0xFF7FFFFF),
    ([0x7F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF], 0x7F800000, 0x00000000),
    ([0x7F7FFFFF, 0x7F7FFFFF, 0xFE800000], 0x7F800000, 0x7F3FFFFF),
    ([0x7F7FFFFF, 0x7F7FFFFF, 0xF3800000], 0x7F800000, 0x7F7FFFFE),
    ([0x7F800000, 0xFE800000], 0x7F800000, 0x7F3FFFFF),
    ([0x7F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0xFF7FFFFF], 0x7F800000, 0xFF7FFFFF),
    ([0x7FC00000, 0x7F7FFFFF], 0x7FC00000, 0x7FC00000),
    ([0x7F7FFFFF, 0x7F7FFFFF, 0x7FC00000], 0x7FC00000, 0x7FC00000),
    ([0x7FC00000, 0x7F800000, 0xFF800000], 0x7FC00000, 0x7FC00000),
]


def check_store(rng, check, count):
    for products, frozen, saturated in STORE_KNOWN:
        for saturate, want in ((False, frozen), (True, saturated)):
            detail = ([hex(v) for v in products], "saturating" if saturate else "frozen")
            check.expect("down_sum known", hex(mxarith.down_sum(products, saturate)), hex(want), detail)
            check.expect("down_sum known", hex(exact_down_sum(products, saturate)), hex(want), detail)

    # Sum values near the top of the range, which overflow and come back
    for _ in range(count):
        products = [random_fp32(rng, 252, 3) for _ in range(rng.randint(1, 8))]
        check.expect("down_sum near overflow", hex(mxarith.down_sum(products, True)),
                     hex(exact_down_sum(products, True)), [hex(v) for v in products])


def check_silu(rng, check, count):
    table = silu_table.table()
    for _ in range(count):
        g, u = silu_pair(rng)
        check.expect("silu_h", hex(mxarith.silu_h(g, u)), hex(exact_silu(g, u, table)), (hex(g), hex(u)))

    # Check table ends, overflow and flushing
    known = [
        (0x00000000, 0x3F800000, 0x0000),
        (0x41800000, 0x3F800000, 0x4180),
        (0xC1800000, 0x3F800000, 0x0000),
        (0x3F800000, 0x7F7FFFFF, 0x7F3B),
        (0x40000000, 0x7F7FFFFF, 0x7F80),
        (0x3F800000, 0x00800000, 0x0000),
        (0x3F800000, 0x7F800000, 0x7FC0),
    ]
    for g, u, want in known:
        check.expect("silu_h known", hex(mxarith.silu_h(g, u)), hex(want), (hex(g), hex(u)))


def check_requantize(rng, check, count):
    for _ in range(count):
        h_values = h_chunk(rng)
        check.expect("requantize", mxarith.requantize(h_values), exact_requantize(h_values), [hex(h) for h in h_values])

    # Check the zero chunk, clamping and a tie
    check.expect("requantize known", mxarith.requantize([0] * 32), ([0] * 32, 0), "zero chunk")
    check.expect("requantize known", mxarith.requantize([0x43FF] + [0] * 31), ([0x7E] + [0] * 31, 127), "clamp 510")
    check.expect("requantize known", mxarith.requantize([0xC3E8] + [0] * 31), ([0xFE] + [0] * 31, 127), "tie at 464")
    check.expect("requantize known", mxarith.requantize([0x3F80, 0x3D90] + [0] * 30), ([0x78, 0x59] + [0] * 30, 119), "small element")


def check_packing(rng, check):
    blocks = [([rng.randrange(16) for _ in range(32)], rng.randrange(256)) for _ in range(16)]
    beat = mxarith.pack_weight_beat(blocks)
    check.expect("weight beat", mxarith.unpack_weight_beat(beat), blocks, "round trip")
    check.expect("weight beat", beat >> 2176, 0, "width")
    check.expect("weight beat", (beat >> (136 * 3 + 128)) & 255, blocks[3][1], "scale of block 3")
    codes = [rng.randrange(256) for _ in range(32)]
    check.expect("act block", mxarith.unpack_act_block(mxarith.pack_act_block(codes, 77)), (codes, 77), "round trip")
    values = [rng.getrandbits(32) for _ in range(16)]
    check.expect("psum beat", mxarith.unpack_psum_beat(mxarith.pack_psum_beat(values)), values, "round trip")
    check.expect("psum beat", (mxarith.pack_psum_beat(values) >> (32 * 5)) & 0xFFFFFFFF, values[5], "lane 5")


def truncating_shift(value, shift):
    return value >> shift if shift > 0 else value << -shift


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--truncate", action="store_true",
                        help="round toward zero inside the model, which the test must catch")
    parser.add_argument("--saturate", action="store_true",
                        help="take the stores' rule of the saturation change, under which no partial sum is infinite")
    args = parser.parse_args()
    if args.truncate:
        mxarith.shift_round = truncating_shift
        print("rounding in the model replaced by truncation")
    if args.saturate:
        print("partial sums saturate at the largest finite value")

    rng = random.Random(args.seed)
    check = Checker()
    steps = [
        ("block products", lambda: check_block_product(rng, check, args.count)),
        ("FP32 additions", lambda: check_add(rng, check, args.count * 3)),
        ("accumulation orders", lambda: check_orders(rng, check, args.count // 3, args.saturate)),
        ("SiLU products", lambda: check_silu(rng, check, args.count * 2)),
        ("requantized chunks", lambda: check_requantize(rng, check, args.count // 2)),
        ("beat packing", lambda: check_packing(rng, check)),
    ]
    if args.saturate:
        steps.append(("saturating store sums", lambda: check_store(random.Random(args.seed + 1), check, args.count)))
    for name, step in steps:
        before = check.failures
        step()
        print(f"{name}: {check.failures - before} failures")

    total = sum(check.counts.values())
    print(f"{total} checks, {check.failures} failures")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
