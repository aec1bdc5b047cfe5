"""Vector files for the slice unit tests"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import mxarith as mx  # noqa: E402
import stimulus  # noqa: E402

FORMATS = """\
Each file holds one hexadecimal word a line, most significant digit first.

  file                fields of a word, high to low (bits)
  fp32_add_in.hex     a (32), b (32)
  fp32_add_out.hex    sum (32)
  lane_in.hex         one cycle: valid, down, first, last (1 each), addr (8),
                      weight block (136), activation block (264)
  lane_row.hex        row result (32), in row order
  lane_down.hex       first (1), addr (8), block value (32), in beat order
  store_in.hex        one cycle: down valid, down first, drain (1 each),
                      down addr (8), drain addr (8), block value (32)
  store_out.hex       drained value (32), in drain order
  slice_in.hex        one cycle: valid, down, first, last (1 each), addr (8),
                      drain (1), drain addr (8), weight (544), activation (264)
  slice_h.hex         h word (32), in row-group order
  slice_psum.hex      drain word (128), in drain order
"""


def write_words(folder, name, words, bits):
    digits = (bits + 3) // 4
    path = folder / name
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))
    print(f"wrote {len(words)} words to {path}")


def pack(fields):
    """Pack (value, bits) pairs, the first pair highest."""
    word = 0
    for value, bits in fields:
        assert 0 <= value < (1 << bits)
        word = (word << bits) | value
    return word


# Blocks

def row_block(rng, center):
    """Return a block pair whose scales sit near the row's centre."""
    w_codes = [rng.randrange(16) for _ in range(32)]
    a_codes = finite_codes(stimulus.random_a_codes(rng))
    w_scale = min(254, max(0, center[0] + rng.randint(-3, 3)))
    a_scale = min(254, max(0, center[1] + rng.randint(-3, 3)))
    if rng.random() < 0.01:
        a_codes[rng.randrange(32)] = 0x7F
    return w_codes, w_scale, a_codes, a_scale


def finite_codes(a_codes):
    """Turn NaN activation codes into the largest finite code of their sign."""
    return [code ^ 1 if code & 0x7F == 0x7F else code for code in a_codes]


def row_center(rng):
    style = rng.random()
    if style < 0.7:
        return rng.randint(117, 137), rng.randint(117, 137)
    if style < 0.85:
        return rng.randint(236, 254), rng.randint(236, 254)
    return rng.randint(0, 12), rng.randint(0, 12)


def block_fields(pair):
    w_codes, w_scale, a_codes, a_scale = pair
    return mx.pack_weight_block(w_codes, w_scale), mx.pack_act_block(a_codes, a_scale)


# FP32 adder

def adder_vectors(rng, count):
    inputs = []
    outputs = []
    for _ in range(count):
        a, b = stimulus.add_pair(rng)
        inputs.append(pack([(a, 32), (b, 32)]))
        outputs.append(mx.fp32_add(a, b))
    return inputs, outputs


# Lane

def lane_vectors(rng, rows):
    cycles = []
    row_results = []
    down_values = []

    def idle():
        cycles.append(pack([(0, 4), (rng.randrange(256), 8), (rng.getrandbits(136), 136), (rng.getrandbits(264), 264)]))

    # Start with rows back to back at each short length
    burst = [2] * 12 + [3] * 6 + [4] * 6 + [5] * 6

    for row in range(rows):
        # Send one gate/up row, with a few bubbles after the burst
        k_count = burst[row] if row < len(burst) else rng.choice([2, 2, 3, 4, 5, 6, 7, 8, 9, 13])
        center = row_center(rng)
        values = []
        gaps = row >= len(burst) and rng.random() < 0.5
        for k in range(k_count):
            pair = row_block(rng, center)
            weight, act = block_fields(pair)
            values.append(mx.block_product(*pair))
            control = 0b1000 | (0b0010 if k == 0 else 0) | (0b0001 if k == k_count - 1 else 0)
            cycles.append(pack([(control, 4), (rng.randrange(256), 8), (weight, 136), (act, 264)]))
            if gaps and rng.random() < 0.3:
                idle()
        row_results.append(mx.row_result(values))

        # Send down beats or bubbles between some rows
        style = rng.random() if row >= len(burst) else 1.0
        if style < 0.3:
            first = rng.getrandbits(1)
            for _ in range(rng.randint(1, 6)):
                pair = stimulus.rounding_block_pair(rng) if rng.random() < 0.3 else stimulus.random_block_pair(rng)
                weight, act = block_fields(pair)
                addr = rng.randrange(256)
                value = mx.block_product(*pair)
                down_values.append(pack([(first, 1), (addr, 8), (value, 32)]))
                control = 0b1100 | (first << 1) | rng.getrandbits(1)
                cycles.append(pack([(control, 4), (addr, 8), (weight, 136), (act, 264)]))
        elif style < 0.4:
            for _ in range(rng.randint(1, 3)):
                idle()

    # Send down beats at the edges of rounding and range
    targets = [(1 << 26) - 1, 88080384, 1, 0, (1 << 24) + 1, ((1 << 24) + 3) << 1, (1 << 25) + 6]
    scales = [(183, 183), (183, 182), (56, 56), (56, 55), (127, 127), (0, 0), (254, 254), (255, 10)]
    for target in targets:
        for sign in (1, -1):
            for w_scale, a_scale in scales:
                w_codes, a_codes = stimulus.codes_for_sum(sign * target)
                weight, act = block_fields((w_codes, w_scale, a_codes, a_scale))
                addr = rng.randrange(256)
                value = mx.block_product(w_codes, w_scale, a_codes, a_scale)
                down_values.append(pack([(1, 1), (addr, 8), (value, 32)]))
                cycles.append(pack([(0b1110, 4), (addr, 8), (weight, 136), (act, 264)]))

    for _ in range(40):
        idle()
    return cycles, row_results, down_values


# Store

def store_vectors(rng, outputs, chunks, passes):
    """Run passes of chunks over outputs 0 to outputs-1, each followed by its drain.

    Accesses to one output stay at least 9 cycles apart, and a drain never
    meets a reading down beat. The drain of a pass overlaps the plain writes
    of the next pass's first chunk.
    """
    slots = []
    drained = []

    def slot(index):
        while len(slots) <= index:
            slots.append([None, None])
        return slots[index]

    now = 0
    for number in range(passes):
        sums = {}
        for chunk in range(chunks):
            for n in range(outputs):
                value = stimulus.random_fp32(rng, rng.choice([127, 127, 127, 1, 253]), rng.choice([0, 2, 30]))
                sums[n] = value if chunk == 0 else mx.fp32_add(sums[n], value)
                slot(now + n)[0] = (1, int(chunk == 0), n, value)
            now += max(outputs, 9)
        for n in range(outputs):
            slot(now + n)[1] = n
            drained.append(sums[n])
        now += 9
    slot(now + outputs + 12)

    cycles = []
    for down, drain in slots:
        down_valid, down_first, addr, value = down if down else (0, rng.getrandbits(1), rng.randrange(256), rng.getrandbits(32))
        drain_valid, drain_addr = (1, drain) if drain is not None else (0, rng.randrange(256))
        cycles.append(pack([(down_valid, 1), (down_first, 1), (drain_valid, 1), (addr, 8), (drain_addr, 8), (value, 32)]))
    return cycles, drained


# Slice

def slice_vectors(rng, groups_per_chunk, chunks, outputs):
    """Run row groups and down chunks of one slice, then drain.

    Lane q of the slice takes gate row 2s (q = 0), up row 2s (q = 1), gate
    row 2s+1 (q = 2) and up row 2s+1 (q = 3) of each row group. The down
    beats use random requantized blocks, and the drain overlaps the row
    groups that follow.
    """
    cycles = []
    h_words = []
    psum_words = []
    sums = [[0] * 4 for _ in range(outputs)]

    def beat(valid=0, down=0, first=0, last=0, addr=0, drain=None, weight=None, act=None):
        drain_valid, drain_addr = (1, drain) if drain is not None else (0, rng.randrange(256))
        weight = rng.getrandbits(544) if weight is None else weight
        act = rng.getrandbits(264) if act is None else act
        cycles.append(pack([(valid, 1), (down, 1), (first, 1), (last, 1), (addr, 8), (drain_valid, 1), (drain_addr, 8), (weight, 544), (act, 264)]))

    def row_group(drains):
        k_count = rng.choice([2, 3, 5, 8])
        scales = [rng.randint(105, 125) for _ in range(4)]
        values = [[] for _ in range(4)]
        for k in range(k_count):
            a_codes = finite_codes(stimulus.random_a_codes(rng))
            a_scale = rng.randint(117, 137)
            weight = 0
            for lane in range(4):
                w_codes = [rng.randrange(16) for _ in range(32)]
                w_scale = scales[lane] + rng.randint(-3, 3)
                values[lane].append(mx.block_product(w_codes, w_scale, a_codes, a_scale))
                weight |= mx.pack_weight_block(w_codes, w_scale) << (136 * lane)
            drain = drains.pop(0) if drains else None
            beat(1, 0, int(k == 0), int(k == k_count - 1), rng.randrange(256), drain, weight, mx.pack_act_block(a_codes, a_scale))
        results = [mx.row_result(v) for v in values]
        h_words.append((mx.silu_h(results[2], results[3]) << 16) | mx.silu_h(results[0], results[1]))

    def down_chunk(chunk):
        a_codes = stimulus.random_a_codes(rng)
        a_scale = rng.randint(117, 137)
        act = mx.pack_act_block(a_codes, a_scale)
        for n in range(outputs):
            weight = 0
            for lane in range(4):
                w_codes = [rng.randrange(16) for _ in range(32)]
                w_scale = rng.randint(117, 137)
                value = mx.block_product(w_codes, w_scale, a_codes, a_scale)
                sums[n][lane] = value if chunk == 0 else mx.fp32_add(sums[n][lane], value)
                weight |= mx.pack_weight_block(w_codes, w_scale) << (136 * lane)
            beat(1, 1, int(chunk == 0), int(chunk == chunks - 1), n, None, weight, act)

    for chunk in range(chunks):
        for _ in range(groups_per_chunk):
            row_group([])
            if rng.random() < 0.3:
                beat()
        down_chunk(chunk)
    for _ in range(9):
        beat()

    # Drain while the next row groups run
    drains = list(range(outputs))
    for n in drains:
        psum_words.append(mx.pack_psum_beat(sums[n] + [0] * 12) & ((1 << 128) - 1))
    while drains:
        row_group(drains)
    for _ in range(50):
        beat()
    return cycles, h_words, psum_words


def corrupt(words):
    """Flip the lowest bit of the middle word, for a run that must fail."""
    words = list(words)
    words[len(words) // 2] ^= 1
    return words


def main():
    parser = argparse.ArgumentParser(
        description="Write the vector files of the slice unit tests.",
        epilog=FORMATS,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("folder", nargs="?", default="build/slice_rtl/vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--adds", type=int, default=20000)
    parser.add_argument("--rows", type=int, default=400)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected word in each file")
    args = parser.parse_args()
    expect = corrupt if args.corrupt else list

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    inputs, outputs = adder_vectors(rng, args.adds)
    write_words(folder, "fp32_add_in.hex", inputs, 64)
    write_words(folder, "fp32_add_out.hex", expect(outputs), 32)

    cycles, rows, downs = lane_vectors(rng, args.rows)
    write_words(folder, "lane_in.hex", cycles, 412)
    write_words(folder, "lane_row.hex", expect(rows), 32)
    write_words(folder, "lane_down.hex", expect(downs), 41)

    cycles, drained = store_vectors(rng, 12, 3, 2)
    small_cycles, small_drained = store_vectors(rng, 3, 4, 2)
    write_words(folder, "store_in.hex", cycles + small_cycles, 51)
    write_words(folder, "store_out.hex", expect(drained + small_drained), 32)

    cycles, h_words, psum_words = slice_vectors(rng, 3, 3, 12)
    write_words(folder, "slice_in.hex", cycles, 829)
    write_words(folder, "slice_h.hex", expect(h_words), 32)
    write_words(folder, "slice_psum.hex", expect(psum_words), 128)


if __name__ == "__main__":
    main()
