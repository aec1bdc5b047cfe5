"""Token model test against a float64 reference"""

import argparse
import sys

import numpy as np

import engine
import mxarith as mx

SHAPES = [(64, 32, 16), (64, 96, 32), (128, 64, 48), (256, 128, 64), (96, 32, 64), (192, 128, 16)]


def check_work_order():
    failures = 0

    # Compare stream order by chunk with the order of the specification
    def labels(shape):
        merged = []
        for kind, first, second in engine.work_order(shape):
            label = f"GU({first // 4})" if kind == "GU" else f"DN({first})"
            if not merged or merged[-1] != label:
                merged.append(label)
        return merged

    expected = {
        (64, 32, 16): ["GU(0)", "DN(0)"],
        (64, 64, 16): ["GU(0)", "GU(1)", "DN(0)", "DN(1)"],
        (64, 128, 16): ["GU(0)", "GU(1)", "DN(0)", "GU(2)", "DN(1)", "GU(3)", "DN(2)", "DN(3)"],
    }
    for dims, want in expected.items():
        got = labels(engine.Shape(*dims))
        if got != want:
            print(f"FAIL work order of {dims}: {got}")
            failures += 1

    # Count the beats of the shard
    shard = engine.Shape(4096, 896, 4096)
    count = sum(1 for _ in engine.work_order(shard))
    if count != 21504 or shard.beats != 21504:
        print(f"FAIL shard has {count} beats, not 21504")
        failures += 1

    # Check the lanes of a gate/up beat and a down beat
    if [engine.lane_source(("GU", 5, 2), lane) for lane in (0, 1, 14, 15)] != [
        ("gate", 40, 2), ("up", 40, 2), ("gate", 47, 2), ("up", 47, 2)
    ]:
        print("FAIL gate/up lane mapping")
        failures += 1
    if [engine.lane_source(("DN", 3, 2), lane) for lane in (0, 15)] != [("down", 32, 3), ("down", 47, 3)]:
        print("FAIL down lane mapping")
        failures += 1
    print(f"work order: {failures} failures")
    return failures


def check_token(seed, dims, bad_stream, saturate=False):
    shape = engine.Shape(*dims)
    rng = np.random.default_rng(seed)
    x_codes, x_scales, weights = engine.random_token(rng, shape)
    g_ref, u_ref, h_ref, out_ref = engine.reference_token(x_codes, x_scales, weights)

    # Feed the model a stream built from the weights
    streamed = dict(weights)
    if bad_stream == "swap-gate-up":
        streamed["gate"], streamed["up"] = weights["up"], weights["gate"]
    if bad_stream == "roll-down":
        streamed["down"] = tuple(np.roll(matrix, 1, axis=0) for matrix in weights["down"])
    act_beats = engine.build_act_beats(x_codes, x_scales)
    weight_beats = engine.build_weight_stream(shape, streamed)
    result = engine.run_token(shape, act_beats, weight_beats, saturate)

    # Bound h by BF16 rounding, the sigmoid table and FP32 sums
    x = engine.dequantize(engine.e4m3_float(x_codes), x_scales)
    gate_abs = np.abs(engine.dequantize(engine.E2M1_FLOAT[weights["gate"][0]], weights["gate"][1])) @ np.abs(x)
    up_abs = np.abs(engine.dequantize(engine.E2M1_FLOAT[weights["up"][0]], weights["up"][1])) @ np.abs(x)
    h = engine.bf16_float(result.h)
    h_bound = 2.0**-8 * np.abs(h_ref) + 2.5e-4 * np.abs(g_ref * u_ref) + 1e-5 * (gate_abs * np.abs(u_ref) + up_abs * np.abs(g_ref))
    h_error = np.max(np.abs(h - h_ref) / h_bound)

    # Compare outputs tightly with the requantized h
    chunk_codes = []
    chunk_scales = []
    for bits in result.chunks:
        codes, scale = mx.unpack_act_block(bits)
        chunk_codes += codes
        chunk_scales.append(scale)
    h_quantized = engine.dequantize(engine.e4m3_float(chunk_codes), chunk_scales)
    down = engine.dequantize(engine.E2M1_FLOAT[weights["down"][0]], weights["down"][1])
    out = engine.fp32_float([v for beat in result.psum_beats for v in mx.unpack_psum_beat(beat)])
    out_bound = (shape.chunks + 2) * 2.0**-23 * (np.abs(down) @ np.abs(h_quantized)) + 1e-30
    out_error = np.max(np.abs(out - down @ h_quantized) / out_bound)

    # Compare outputs loosely with the float64 reference
    step = np.repeat(2.0 ** (np.array(chunk_scales) - 136.0), 32)
    loose_bound = np.abs(down) @ (0.13 * np.abs(h_ref) + step + h_bound) + 1e-30
    loose_error = np.max(np.abs(out - out_ref) / loose_bound)
    relative = np.linalg.norm(out - out_ref) / np.linalg.norm(out_ref)

    passed = h_error <= 1 and out_error <= 1 and loose_error <= 1
    verdict = "ok" if passed else "FAIL"
    print(f"{verdict} seed {seed} D={shape.D} I={shape.I} O={shape.O}: h error {h_error:.3f} of bound, "
          f"output error {out_error:.3f} of bound against requantized h, {loose_error:.3f} against float64 "
          f"(relative norm {relative:.2e})")
    return 0 if passed else 1


LARGEST = float(np.float32(3.4028234663852886e38))
# Block values from here up round to infinity
OVERFLOW = 2.0**128 - 2.0**103


def check_saturation(seed, saturate):
    """Drive half the outputs past the FP32 range with large down scales.

    The partial sums must match float64 sums that are clamped to the largest
    finite value after every chunk, with a block value beyond the range
    taken as infinite.
    """
    shape = engine.Shape(64, 128, 64)
    rng = np.random.default_rng(seed)
    x_codes, x_scales, weights = engine.random_token(rng, shape)
    act_beats = engine.build_act_beats(x_codes, x_scales)
    first = engine.run_token(shape, act_beats, engine.build_weight_stream(shape, weights), saturate)

    # Put the block values of the even outputs near 2^127 from the chunks' scales
    codes, scales = weights["down"]
    scales = scales.copy()
    chunk_scale = np.array([mx.unpack_act_block(bits)[1] for bits in first.chunks])
    scales[::2] = np.clip(372 - chunk_scale + rng.integers(-2, 3, size=scales[::2].shape), 1, 254)
    weights["down"] = (codes, scales)
    result = engine.run_token(shape, act_beats, engine.build_weight_stream(shape, weights), saturate)

    # Sum each chunk's block values in float64
    chunk_codes = []
    chunk_scales = []
    for bits in result.chunks:
        block_codes, block_scale = mx.unpack_act_block(bits)
        chunk_codes += block_codes
        chunk_scales.append(block_scale)
    h_quantized = engine.dequantize(engine.e4m3_float(chunk_codes), chunk_scales)
    down = engine.dequantize(engine.E2M1_FLOAT[codes], scales)
    total = np.zeros(shape.O)
    ambiguous = np.zeros(shape.O, dtype=bool)
    came_back = np.zeros(shape.O, dtype=bool)
    for j in range(shape.chunks):
        columns = slice(32 * j, 32 * j + 32)
        value = down[:, columns] @ h_quantized[columns]
        ambiguous |= np.abs(np.abs(value) - OVERFLOW) < 2.0**-20 * OVERFLOW
        value = np.where(np.abs(value) >= OVERFLOW, np.copysign(np.inf, value), value)
        total = np.clip(value if j == 0 else total + value, -LARGEST, LARGEST)
        came_back |= (np.abs(total) == LARGEST) & (j < shape.chunks - 1)
    came_back &= np.abs(total) < LARGEST

    out = engine.fp32_float([v for beat in result.psum_beats for v in mx.unpack_psum_beat(beat)])
    bound = (shape.chunks + 2) * 2.0**-23 * (np.abs(down) @ np.abs(h_quantized)) + 1e-30
    error = np.where(ambiguous, 0, np.abs(out - total) / bound)
    saturated = int(np.sum(np.abs(out) == LARGEST))
    infinite = int(np.sum(np.isinf(out)))
    passed = infinite == 0 and saturated >= 4 and np.any(came_back) and np.max(error) <= 1
    verdict = "ok" if passed else "FAIL"
    print(f"{verdict} saturation seed {seed} D={shape.D} I={shape.I} O={shape.O}: {saturated} outputs saturated, "
          f"{int(np.sum(came_back))} came back below the limit, {infinite} infinite, {int(np.sum(ambiguous))} "
          f"left out at the overflow edge, error {np.max(error):.3f} of bound")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad-stream", choices=["swap-gate-up", "roll-down"],
                        help="stream gate and up swapped, or down rows shifted by one, which the test must catch")
    parser.add_argument("--saturate", action="store_true",
                        help="take the stores' rule of the saturation change and test sums beyond the FP32 range")
    args = parser.parse_args()

    failures = check_work_order()
    for index, dims in enumerate(SHAPES):
        failures += check_token(args.seed + index, dims, args.bad_stream, args.saturate)
    if args.saturate:
        failures += check_saturation(args.seed + len(SHAPES), args.saturate)
    print(f"{failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
