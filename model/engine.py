"""Token model of the Grimstad-MLP engine"""

from dataclasses import dataclass

import numpy as np

import mxarith as mx


@dataclass
class Shape:
    D: int
    I: int
    O: int

    def __post_init__(self):
        if self.D % 32 or not 64 <= self.D <= 4096:
            raise ValueError(f"D = {self.D} is not a multiple of 32 from 64 to 4096")
        if self.I % 32 or not 32 <= self.I <= 4096:
            raise ValueError(f"I = {self.I} is not a multiple of 32 from 32 to 4096")
        if self.O % 16 or not 16 <= self.O <= 4096:
            raise ValueError(f"O = {self.O} is not a multiple of 16 from 16 to 4096")

    @property
    def blocks(self):
        return self.D // 32

    @property
    def chunks(self):
        return self.I // 32

    @property
    def psum_beats(self):
        return self.O // 16

    @property
    def beats(self):
        return self.chunks * (4 * self.blocks + self.psum_beats)


@dataclass
class TokenResult:
    h: list
    chunks: list
    psum_beats: list


# Work order

def gate_up_beats(shape, j):
    for g in range(4 * j, 4 * j + 4):
        for k in range(shape.blocks):
            yield ("GU", g, k)


def down_beats(shape, j):
    for n in range(shape.psum_beats):
        yield ("DN", j, n)


def work_order(shape):
    """Yield ("GU", g, k) and ("DN", j, n) in stream order."""
    yield from gate_up_beats(shape, 0)
    for j in range(1, shape.chunks):
        yield from gate_up_beats(shape, j)
        yield from down_beats(shape, j - 1)
    yield from down_beats(shape, shape.chunks - 1)


def lane_source(beat, lane):
    """Return the matrix, row and column block that a lane takes on a beat."""
    kind, first, second = beat
    if kind == "GU":
        return ("gate" if lane % 2 == 0 else "up"), 8 * first + lane // 2, second
    return "down", 16 * second + lane, first


# Weight stream

def build_weight_stream(shape, weights):
    """Return the weight beats of a token in work order.

    weights maps "gate", "up" and "down" to (codes, scales). The codes are
    rows by columns of 4-bit codes (I x D for gate and up, O x I for down),
    the scales rows by column blocks of E8M0 codes.
    """
    codes = {name: np.asarray(pair[0]).tolist() for name, pair in weights.items()}
    scales = {name: np.asarray(pair[1]).tolist() for name, pair in weights.items()}
    beats = []
    for beat in work_order(shape):
        blocks = []
        for lane in range(mx.LANES):
            name, row, block = lane_source(beat, lane)
            blocks.append((codes[name][row][32 * block:32 * block + 32], scales[name][row][block]))
        beats.append(mx.pack_weight_beat(blocks))
    return beats


def build_act_beats(codes, scales):
    """Return the activation beats of x from D codes and D/32 scales."""
    codes = np.asarray(codes).tolist()
    scales = np.asarray(scales).tolist()
    return [mx.pack_act_block(codes[32 * k:32 * k + 32], scale) for k, scale in enumerate(scales)]


# Token run

def run_token(shape, act_beats, weight_beats, saturate=False):
    """Return the token's results. saturate takes the stores' rule of the
    saturation change, under which no partial sum is infinite."""
    if len(act_beats) != shape.blocks:
        raise ValueError(f"{len(act_beats)} activation beats for D = {shape.D}")
    if len(weight_beats) != shape.beats:
        raise ValueError(f"{len(weight_beats)} weight beats where the work order has {shape.beats}")

    activations = [mx.unpack_act_block(beat) for beat in act_beats]
    h = [None] * shape.I
    chunks = [None] * shape.chunks
    row_products = {}
    output_products = [[] for _ in range(shape.O)]

    for beat, bits in zip(work_order(shape), weight_beats):
        kind, first, second = beat
        blocks = mx.unpack_weight_beat(bits)

        # Multiply each lane's block by the broadcast block
        if kind == "GU":
            act_codes, act_scale = activations[second]
        else:
            act_codes, act_scale = mx.unpack_act_block(chunks[first])
        for lane, (codes, scale) in enumerate(blocks):
            name, row, _ = lane_source(beat, lane)
            value = mx.block_product(codes, scale, act_codes, act_scale)
            if name == "down":
                output_products[row].append(value)
            else:
                row_products.setdefault((name, row), []).append(value)
        if kind == "DN" or second < shape.blocks - 1:
            continue

        # Finish the rows of the group
        results = {key: mx.row_result(products) for key, products in row_products.items()}
        row_products = {}
        for name, row in results:
            if name == "gate":
                h[row] = mx.silu_h(results["gate", row], results["up", row])

        # Requantize a chunk after its fourth row group
        if first % 4 == 3:
            j = first // 4
            chunks[j] = mx.pack_act_block(*mx.requantize(h[32 * j:32 * j + 32]))

    psums = [mx.down_sum(products, saturate) for products in output_products]
    beats = [mx.pack_psum_beat(psums[16 * n:16 * n + 16]) for n in range(shape.psum_beats)]
    return TokenResult(h, chunks, beats)


# Random tokens

def random_token(rng, shape):
    """Return activation codes and scales and weights of moderate size.

    The scales are centred so that gate and up results fall mostly within
    the sigmoid table and no sum overflows, with a few wider values.
    """
    d, i, o = shape.D, shape.I, shape.O

    # Draw E4M3 codes other than the two NaNs
    x_codes = rng.integers(0, 255, size=d)
    x_codes = np.where((x_codes & 0x7F) == 0x7F, x_codes ^ 1, x_codes)
    x_scales = rng.integers(117, 121, size=d // 32)

    def matrix(rows, columns, center):
        codes = rng.integers(0, 16, size=(rows, columns))
        scales = rng.integers(center - 2, center + 3, size=(rows, columns // 32))
        return codes, scales

    spread = int(round(np.log2(np.sqrt(d))))
    weights = {
        "gate": matrix(i, d, 127 - spread),
        "up": matrix(i, d, 127 - spread),
        "down": matrix(o, i, 127 - 6),
    }
    return x_codes, x_scales, weights


# Float reference

E2M1_FLOAT = np.array([0, 0.5, 1, 1.5, 2, 3, 4, 6, 0, -0.5, -1, -1.5, -2, -3, -4, -6])


def e4m3_float(codes):
    codes = np.asarray(codes)
    exponent = (codes >> 3) & 15
    mantissa = codes & 7
    magnitude = np.where(exponent == 0, mantissa / 512.0, (1 + mantissa / 8.0) * 2.0 ** (exponent - 7.0))
    magnitude = np.where((codes & 0x7F) == 0x7F, np.nan, magnitude)
    return np.where(codes & 0x80, -magnitude, magnitude)


def e8m0_float(scales):
    scales = np.asarray(scales)
    return np.where(scales == 255, np.nan, 2.0 ** (scales - 127.0))


def dequantize(values, scales):
    return values * np.repeat(e8m0_float(scales), 32, axis=-1)


def fp32_float(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32).astype(np.float64)


def bf16_float(bits):
    return fp32_float(np.asarray(bits, dtype=np.uint32) << 16)


def reference_token(x_codes, x_scales, weights):
    """Return g, u, h and outputs in float64, without the engine's rounding."""
    x = dequantize(e4m3_float(x_codes), x_scales)
    gate = dequantize(E2M1_FLOAT[np.asarray(weights["gate"][0])], weights["gate"][1])
    up = dequantize(E2M1_FLOAT[np.asarray(weights["up"][0])], weights["up"][1])
    down = dequantize(E2M1_FLOAT[np.asarray(weights["down"][0])], weights["down"][1])
    g = gate @ x
    u = up @ x
    h = g / (1 + np.exp(-g)) * u
    return g, u, h, down @ h
