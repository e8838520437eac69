"""Clock-level model of the merger's intake rules, run on repeated groups of four block lengths.

A block of L bits is taken in pieces of up to three 32-bit words (96 bits), one piece a clock. A beat of 64 bits
leaves in every clock in which the window holds at least 64 bits, with the output always ready. A piece is taken
while the window's fill after any beat is at most the window size less 96. The four blocks of group g are written
to the FIFOs at clock 16 * g + 16, the pace of four pixels a clock. The merger keeps up with a shape when the bits
written but not yet taken stop growing after the first groups.
"""

import argparse
import itertools
import math
import random
import sys
from multiprocessing import Pool


def pieces(length):
    words = math.ceil(length / 32)
    out = []
    while words > 0:
        words -= min(3, words)
        out.append(length if words == 0 else 96)
        length -= out[-1]
    return out


def backlog(groups, window):
    """Largest backlog in bits over the second half of the run, less the largest over its first half."""
    blocks = [(16 * g + 16, length) for g, group in enumerate(groups) for length in group]
    intake_limit = window - 96
    fill = 0
    index = 0
    piece = 0
    current = pieces(blocks[0][1])
    written = 0
    written_index = 0
    taken = 0
    clock = 0
    samples = []
    while index < len(blocks):
        while written_index < len(blocks) and blocks[written_index][0] <= clock:
            written += blocks[written_index][1]
            written_index += 1
        beat = fill >= 64
        fill_after_beat = fill - 64 * beat
        if blocks[index][0] <= clock and fill_after_beat <= intake_limit:
            fill_after_beat += current[piece]
            taken += current[piece]
            piece += 1
            if piece == len(current):
                index += 1
                piece = 0
                if index < len(blocks):
                    current = pieces(blocks[index][1])
        fill = fill_after_beat
        if clock % 16 == 15:
            samples.append(written - taken)
        clock += 1
    half = len(samples) // 2
    return max(samples[half:]) - max(samples[:half]), max(samples)


LENGTHS = sorted({32 * k + r for k in range(9) for r in (0, 1, 16) if 9 <= 32 * k + r <= 280} | {280, 279})


def grid_part(args):
    first, window, limit, groups = args
    failing = []
    for rest in itertools.product(LENGTHS, repeat=3):
        shape = (first,) + rest
        if sum(shape) > limit:
            continue
        growth, largest = backlog([shape] * groups, window)
        if growth > 0:
            failing.append((growth, largest, shape))
    return failing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--window", type=int, default=224, help="window size in bits")
    parser.add_argument("--limit", type=int, default=1023, help="largest group in bits")
    parser.add_argument("--groups", type=int, default=40, help="groups a shape is repeated")
    parser.add_argument("--random", type=int, default=400, help="random sequences of groups")
    parser.add_argument("--processes", type=int, default=4)
    options = parser.parse_args()

    jobs = [(first, options.window, options.limit, options.groups) for first in LENGTHS]
    with Pool(options.processes) as pool:
        failing = [item for part in pool.map(grid_part, jobs) for item in part]
    failing.sort(reverse=True)
    shapes = sum(1 for shape in itertools.product(LENGTHS, repeat=4) if sum(shape) <= options.limit)
    print(f"INTAKE grid: {shapes} shapes of four lengths from {len(LENGTHS)}, at most {options.limit} bits, "
          f"window {options.window}: {len(failing)} with a growing backlog")
    for growth, largest, shape in failing[:5]:
        print(f"INTAKE grows by {growth} bits (largest {largest}) on {shape}")

    # Periodic sequences of one to six groups, each period under 1,024 bits a group on average
    generator = random.Random(1)
    lengths = [32 * k + r for k in range(9) for r in (0, 1, 2, 16, 31) if 9 <= 32 * k + r <= 280] + [280]
    random_failing = 0
    for _ in range(options.random):
        period = generator.randint(1, 6)
        while True:
            groups = [[generator.choice(lengths) for _ in range(4)] for _ in range(period)]
            if sum(map(sum, groups)) < 1024 * period:
                break
        growth, largest = backlog(groups * max(1, 240 // period), options.window)
        if growth > 0:
            random_failing += 1
    print(f"INTAKE random: {options.random} periodic sequences, window {options.window}: "
          f"{random_failing} with a growing backlog")

    passed = not failing and random_failing == 0
    print(f"INTAKE {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
