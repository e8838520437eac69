"""Block statistics of the generated cases."""

import sys

import numpy as np

from case_files import CASE_NAMES, read_case
from halite_model import BEATS_PER_FRAME, BLOCKS_PER_LANE_ROW, LANES, RICE_K_COUNT, SHUFFLED_MODE, encode_frame

SPARSE_LIMIT = 3


def frame_lines(name, frame_number, frame):
    blocks = encode_frame(frame, frame_number, RICE_K_COUNT).blocks
    shuffled = blocks.modes == SHUFFLED_MODE
    block_bits = int(blocks.lengths.sum())
    histogram = np.bincount(blocks.modes, minlength=SHUFFLED_MODE + 1)
    modes = " ".join(f"{mode}:{histogram[mode]}" for mode in [*range(RICE_K_COUNT), SHUFFLED_MODE])
    lines = [
        f"{name} frame 0x{frame_number:08x}",
        f"  bit-shuffled blocks      {shuffled.mean():8.2%}",
        f"  all-zero blocks          {(blocks.plane_count == 0).mean():8.2%}",
        f"  coded bits per clock     {block_bits / BEATS_PER_FRAME:8.2f}",
        f"  longest block            {blocks.lengths.max():8d} bits",
        f"  modes                    {modes}",
    ]

    # rows with photon counts only, so the share that sparse data gives
    row_sparse = (frame <= SPARSE_LIMIT).all(axis=1)
    block_sparse = np.repeat(row_sparse, BLOCKS_PER_LANE_ROW * LANES)
    if block_sparse.any() and not block_sparse.all():
        lines.append(
            f"  bit-shuffled blocks in rows of counts up to {SPARSE_LIMIT}: "
            f"{shuffled[block_sparse].mean():.2%} of {block_sparse.sum()} blocks"
        )
    return lines


def main():
    for name in CASE_NAMES:
        frames, table, _ = read_case(name)
        for frame, (frame_number, _) in zip(frames, table):
            print("\n".join(frame_lines(name, frame_number, frame)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
