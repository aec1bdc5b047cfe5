"""Hex vector files from the reference model"""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import engine  # noqa: E402
import mxarith as mx  # noqa: E402
import stimulus  # noqa: E402

FORMATS = """\
Each file holds one vector a line and no header, so its line count is its
vector count. A line is one or more hexadecimal fields, most significant
digit first, each padded to its full width and separated by one space.

  file               fields of a line (hex digits)
  block_product.hex  weight block (34), activation block (66), FP32 value (8)
  fp32_add.hex       a (8), b (8), sum (8)
  silu.hex           g (8), u (8), BF16 h (4)
  requantize.hex     32 BF16 values (128, value i in bits 16i+15:16i),
                     requantized block (66)
  token_shape.hex    D, I and O (4 each), one line
  token_act.hex      activation beat (66), D/32 lines
  token_weight.hex   weight beat (544), work order
  token_h.hex        BF16 h (4), I lines in row order
  token_chunk.hex    requantized block (66), I/32 lines
  token_psum.hex     partial-sum beat (128), O/16 lines
"""


def hex_field(value, bits):
    return f"{value:0{(bits + 3) // 4}x}"


def write_lines(folder, name, lines):
    path = folder / name
    path.write_text("".join(line + "\n" for line in lines))
    print(f"wrote {len(lines)} lines to {path}")


# Arithmetic vectors

def block_product_lines(rng, count):
    lines = []
    for index in range(count):
        pair = stimulus.rounding_block_pair(rng) if index % 4 == 3 else stimulus.random_block_pair(rng)
        w_codes, w_scale, a_codes, a_scale = pair
        lines.append(" ".join([
            hex_field(mx.pack_weight_block(w_codes, w_scale), 136),
            hex_field(mx.pack_act_block(a_codes, a_scale), 264),
            hex_field(mx.block_product(*pair), 32),
        ]))
    return lines


def add_lines(rng, count):
    lines = []
    for _ in range(count):
        a, b = stimulus.add_pair(rng)
        lines.append(" ".join(hex_field(v, 32) for v in (a, b, mx.fp32_add(a, b))))
    return lines


def silu_lines(rng, count):
    lines = []
    for _ in range(count):
        g, u = stimulus.silu_pair(rng)
        lines.append(f"{hex_field(g, 32)} {hex_field(u, 32)} {hex_field(mx.silu_h(g, u), 16)}")
    return lines


def requantize_lines(rng, count):
    chunks = [[0] * 32, [0x43FF] + [0] * 31, [0x7F80] + [0x3F80] * 31]
    chunks += [stimulus.h_chunk(rng) for _ in range(count - len(chunks))]
    lines = []
    for h_values in chunks:
        block = mx.pack_act_block(*mx.requantize(h_values))
        lines.append(f"{hex_field(mx.pack_h_chunk(h_values), 512)} {hex_field(block, 264)}")
    return lines


# Token vectors

def write_token(folder, shape, seed):
    rng = np.random.default_rng(seed)
    x_codes, x_scales, weights = engine.random_token(rng, shape)
    act_beats = engine.build_act_beats(x_codes, x_scales)
    weight_beats = engine.build_weight_stream(shape, weights)
    result = engine.run_token(shape, act_beats, weight_beats)

    write_lines(folder, "token_shape.hex", [" ".join(hex_field(v, 16) for v in (shape.D, shape.I, shape.O))])
    write_lines(folder, "token_act.hex", [hex_field(v, 264) for v in act_beats])
    write_lines(folder, "token_weight.hex", [hex_field(v, 2176) for v in weight_beats])
    write_lines(folder, "token_h.hex", [hex_field(v, 16) for v in result.h])
    write_lines(folder, "token_chunk.hex", [hex_field(v, 264) for v in result.chunks])
    write_lines(folder, "token_psum.hex", [hex_field(v, 512) for v in result.psum_beats])


def main():
    parser = argparse.ArgumentParser(
        description="Write hex vector files from the reference model.",
        epilog=FORMATS,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("folder", nargs="?", default="build/vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000, help="vectors in each arithmetic file")
    parser.add_argument("--shape", type=int, nargs=3, default=[64, 64, 32], metavar=("D", "I", "O"))
    args = parser.parse_args()

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    write_lines(folder, "block_product.hex", block_product_lines(rng, args.count))
    write_lines(folder, "fp32_add.hex", add_lines(rng, args.count))
    write_lines(folder, "silu.hex", silu_lines(rng, args.count))
    write_lines(folder, "requantize.hex", requantize_lines(rng, max(args.count // 4, 3)))
    write_token(folder, engine.Shape(*args.shape), args.seed)


if __name__ == "__main__":
    main()
