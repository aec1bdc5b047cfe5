"""Bit-exact arithmetic of the Grimstad-MLP engine"""

import silu_table

FP32_NAN = 0x7FC00000
FP32_LARGEST = 0x7F7FFFFF
BF16_NAN = 0x7FC0
BLOCK = 32
LANES = 16

E2M1_MAGNITUDE = (0, 1, 2, 3, 4, 6, 8, 12)
E4M3_MAGNITUDE = tuple(
    (code & 7) if code < 8 else (8 + (code & 7)) << ((code >> 3) - 1)
    for code in range(128)
)
E4M3_MAX = E4M3_MAGNITUDE[0x7E]
SIGMOID_TABLE = silu_table.table()


# Rounding

def shift_round(value, shift):
    """Return value / 2^shift rounded to nearest, ties to even (value >= 0)."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_float(negative, magnitude, exponent, fraction_bits):
    """Round magnitude * 2^exponent once to a float with 8 exponent bits.

    The significand is rounded first with an unbounded exponent, and the
    exponent range is checked after, so a value that rounds up to 2^-126
    is kept and one that rounds up to 2^128 becomes infinite.
    """
    if magnitude == 0:
        return 0
    precision = fraction_bits + 1
    shift = magnitude.bit_length() - precision
    significand = shift_round(magnitude, shift)
    if significand >> precision:
        significand >>= 1
        shift += 1
    unbiased = exponent + shift + fraction_bits
    sign = int(negative) << (fraction_bits + 8)
    if unbiased > 127:
        return sign | (255 << fraction_bits)
    if unbiased < -126:
        return 0
    fraction = significand - (1 << fraction_bits)
    return sign | ((unbiased + 127) << fraction_bits) | fraction


# FP32 fields

def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


def fp32_is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def fp32_parts(bits):
    """Return (negative, significand, exponent) of a finite FP32 value.

    Subnormal inputs read as zero.
    """
    field = (bits >> 23) & 255
    if field == 0:
        return False, 0, 0
    return bool(bits >> 31), (1 << 23) | (bits & 0x7FFFFF), field - 150


# Block product

def block_product(w_codes, w_scale, a_codes, a_scale):
    if w_scale == 255 or a_scale == 255:
        return FP32_NAN
    total = 0
    for w, a in zip(w_codes, a_codes):
        if (a & 0x7F) == 0x7F:
            return FP32_NAN
        product = E2M1_MAGNITUDE[w & 7] * E4M3_MAGNITUDE[a & 0x7F]
        total += -product if (w >> 3) ^ (a >> 7) else product
    return round_float(total < 0, abs(total), w_scale + a_scale - 264, 23)


# FP32 addition

def fp32_add(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else FP32_NAN
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b

    a_negative, a_significand, a_exponent = fp32_parts(a)
    b_negative, b_significand, b_exponent = fp32_parts(b)
    low = min(a_exponent, b_exponent)
    a_value = a_significand << (a_exponent - low)
    b_value = b_significand << (b_exponent - low)
    total = (-a_value if a_negative else a_value) + (-b_value if b_negative else b_value)
    return round_float(total < 0, abs(total), low, 23)


# Accumulation orders

def row_result(products):
    partial = []
    for r in range(4):
        chain = products[r::4]
        acc = chain[0] if chain else 0
        for value in chain[1:]:
            acc = fp32_add(acc, value)
        partial.append(acc)
    return fp32_add(fp32_add(partial[0], partial[1]), fp32_add(partial[2], partial[3]))


def store_value(bits, saturate=False):
    """Return the value that a partial-sum store writes.

    With saturate, an infinity is written as the largest finite value of
    its sign, as from the saturation change on. NaN is written unchanged.
    """
    if saturate and fp32_is_inf(bits):
        return (bits & 0x80000000) | FP32_LARGEST
    return bits


def down_sum(products, saturate=False):
    total = store_value(products[0], saturate)
    for value in products[1:]:
        total = store_value(fp32_add(total, value), saturate)
    return total


# SiLU product

def silu_h(g, u):
    if fp32_is_nan(g) or fp32_is_inf(g) or fp32_is_nan(u) or fp32_is_inf(u):
        return BF16_NAN
    g_negative, g_significand, g_exponent = fp32_parts(g)
    u_negative, u_significand, u_exponent = fp32_parts(u)

    # Take |g| in units of 2^-13, truncated
    position = g_exponent + 13
    if position >= 0:
        magnitude_q13 = g_significand << position
    else:
        magnitude_q13 = g_significand >> -position
    s_pos = silu_table.sigmoid_fixed(magnitude_q13, SIGMOID_TABLE)
    s = 65536 - s_pos if g_negative else s_pos

    magnitude = g_significand * u_significand * s
    return round_float(g_negative != u_negative, magnitude, g_exponent + u_exponent - 16, 7)


# Requantizer

def e4m3_code(magnitude):
    """Return the E4M3 code of a magnitude on the grid, in units of 2^-9."""
    if magnitude < 8:
        return magnitude
    exponent = magnitude.bit_length() - 3
    return (exponent << 3) | ((magnitude >> (exponent - 1)) - 8)


def quantize_element(h, scale):
    field = (h >> 7) & 255
    if field == 0:
        return 0

    # Place the grid step by the element's binade
    significand = 128 | (h & 127)
    exponent = field - scale - 7
    top = field - scale
    step = -9 if top < -6 else top - 3
    magnitude = shift_round(significand, step - exponent) << (step + 9)
    magnitude = min(magnitude, E4M3_MAX)
    if magnitude == 0:
        return 0
    return e4m3_code(magnitude) | ((h >> 15) << 7)


def requantize(h_values):
    fields = [(h >> 7) & 255 for h in h_values]
    if 255 in fields:
        return [0] * BLOCK, 255
    scale = max(max(fields) - 8, 0)
    return [quantize_element(h, scale) for h in h_values], scale


# Beat packing

def pack_weight_block(codes, scale):
    bits = scale << 128
    for i, code in enumerate(codes):
        bits |= code << (4 * i)
    return bits


def unpack_weight_block(bits):
    return [(bits >> (4 * i)) & 15 for i in range(BLOCK)], (bits >> 128) & 255


def pack_weight_beat(blocks):
    """Pack 16 (codes, scale) pairs into a 2176-bit weight beat."""
    bits = 0
    for b, (codes, scale) in enumerate(blocks):
        bits |= pack_weight_block(codes, scale) << (136 * b)
    return bits


def unpack_weight_beat(bits):
    mask = (1 << 136) - 1
    return [unpack_weight_block((bits >> (136 * b)) & mask) for b in range(LANES)]


def pack_act_block(codes, scale):
    bits = scale << 256
    for i, code in enumerate(codes):
        bits |= code << (8 * i)
    return bits


def unpack_act_block(bits):
    return [(bits >> (8 * i)) & 255 for i in range(BLOCK)], (bits >> 256) & 255


def pack_words(values, width):
    bits = 0
    for i, value in enumerate(values):
        bits |= value << (width * i)
    return bits


def unpack_words(bits, width, count):
    mask = (1 << width) - 1
    return [(bits >> (width * i)) & mask for i in range(count)]


def pack_psum_beat(values):
    """Pack 16 FP32 values into a 512-bit partial-sum beat."""
    return pack_words(values, 32)


def unpack_psum_beat(bits):
    return unpack_words(bits, 32, LANES)


def pack_h_chunk(values):
    """Pack 32 BF16 values into 512 bits, row i in bits [16i+15:16i]."""
    return pack_words(values, 16)


def unpack_h_chunk(bits):
    return unpack_words(bits, 16, BLOCK)
