"""Block statistics of the generated cases."""

import argparse
import sys

import numpy as np

from case_files import CASE_SETS, read_case
from halite_model import RICE_K_COUNT, SHUFFLED_MODE, encode_frame

SPARSE_LIMIT = 3


def frame_lines(name, frame_number, frame):
    frame_code = encode_frame(frame, frame_number, RICE_K_COUNT)
    blocks = frame_code.blocks
    shuffled = blocks.modes == SHUFFLED_MODE
    block_bits = int(blocks.lengths.sum())
    histogram = np.bincount(blocks.modes, minlength=SHUFFLED_MODE + 1)
    modes = " ".join(f"{mode}:{histogram[mode]}" for mode in [*range(RICE_K_COUNT), SHUFFLED_MODE])
    lines = [
        f"{name} frame 0x{frame_number:08x}",
        f"  bit-shuffled blocks      {shuffled.mean():8.2%}",
        f"  all-zero blocks          {(blocks.plane_count == 0).mean():8.2%}",
        f"  coded bits per clock     {block_bits / frame_code.tile.beats_per_frame:8.2f}",
        f"  longest block            {blocks.lengths.max():8d} bits",
        f"  modes                    {modes}",
    ]

    # rows with photon counts only, so the share that sparse data gives
    row_sparse = (frame <= SPARSE_LIMIT).all(axis=1)
    block_sparse = np.repeat(row_sparse, frame_code.tile.blocks_per_row)
    if block_sparse.any() and not block_sparse.all():
        lines.append(
            f"  bit-shuffled blocks in rows of counts up to {SPARSE_LIMIT}: "
            f"{shuffled[block_sparse].mean():.2%} of {block_sparse.sum()} blocks"
        )
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, choices=(1024, 2048), default=1024, help="tile columns")
    case_set = "A" if parser.parse_args().width == 1024 else "wide"
    for name in CASE_SETS[case_set].names:
        frames, table, _ = read_case(name, case_set)
        for frame, (frame_number, _) in zip(frames, table):
            print("\n".join(frame_lines(name, frame_number, frame)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
