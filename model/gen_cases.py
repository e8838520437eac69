"""Run ``python3 model/gen_cases.py`` to regenerate the testbench's cases in tests/cases. Each case has its input
beats (<case>.pix.hex, 65,536 a frame), its expected output beats (<case>.code.hex) and a frame table
(<case>.frames.hex, the frame number in bits 63:32 and the frame's output beats in bits 31:0). Revision B's output
beats and frame table go to tests/cases/revb, and its input beats are revision A's. The frames come from fixed
seeds and are coded by the reference encoder at RICE_K_COUNT = 6, so every run writes the same files. The run stops
with an error when the edge case misses one of its corner cases.

With --width 2048 it writes the wide derivative's cases to tests/cases/wide instead: input beats (131,072 a frame)
and revision B's output at 2,048 columns with the derivative's header, in files of the same kinds.
"""

import argparse
import sys

import numpy as np

from case_files import CASE_SETS, NARROW_SETS, WIDE_SETS, beats_from_frame, case_path, write_words
from halite_decode import reconstruct_row
from halite_model import (
    BEAT_BITS,
    BLOCK_PIXELS,
    LANES,
    MAX_BLOCK_BITS,
    RICE_K_COUNT,
    ROW_ALIGN_BITS,
    ROWS,
    SHUFFLED_MODE,
    TILES,
    code_blocks,
    encode_frame,
    frame_order,
    lane_images,
    mapped_values,
    median_prediction,
    neighbours,
    row_padding_bits,
    tile_of,
)

MASK64 = (1 << 64) - 1
GAMMA = 0x9E37_79B9_7F4A_7C15


class Draw:
    """Random words from splitmix64 over a counter.

    We avoid numpy's generators here because their streams may change between numpy releases, and the committed
    cases must regenerate bit for bit.
    """

    def __init__(self, seed):
        self.state = seed * GAMMA & MASK64

    def words(self, shape):
        count = int(np.prod(shape))
        z = np.uint64(self.state) + np.arange(1, count + 1, dtype=np.uint64) * np.uint64(GAMMA)
        self.state = (self.state + count * GAMMA) & MASK64
        z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58_476D_1CE4_E5B9)
        z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D0_49BB_1331_11EB)
        return (z ^ (z >> np.uint64(31))).reshape(shape)

    def integers(self, low, high, shape):
        return low + (self.words(shape) % np.uint64(high - low)).astype(np.int64)

    def chance(self, probability, shape):
        return (self.words(shape) >> np.uint64(11)) < np.uint64(int(probability * (1 << 53)))

    def noise(self, spread, shape):
        """Sum of four uniform draws in -spread..spread, close enough to Gaussian for a flat field."""
        return sum(self.integers(-spread, spread + 1, shape) for _ in range(4))


def as_counts(frame):
    return np.clip(frame, 0, 0xFFFF).astype(np.uint16)


def photon_hits(draw, shape, occupancy):
    level = draw.integers(0, 20, shape)
    counts = np.where(level < 14, 1, np.where(level < 18, 2, 3))
    return np.where(draw.chance(occupancy, shape), counts, 0)


def workload_frame(draw, occupancy, bands, tile):
    frame = photon_hits(draw, (ROWS, tile.columns), occupancy)
    for first, last, level, spread in bands:
        band = frame[first : last + 1]
        band[:] = level + draw.noise(spread, band.shape)
    return as_counts(frame)


def dense_frame(draw, tile):
    return as_counts(24000 + draw.noise(600, (ROWS, tile.columns)))


def bright_frame(draw, tile):
    return as_counts(draw.integers(0, 1 << 16, (ROWS, tile.columns)))


def largest_frame(draw, tile):
    """Every block at the longest size, bit-shuffled with all 16 planes sent.

    Pixel i of a block has bit i set, so every plane is non-zero, and the other bits are random. Most such values
    escape in every Rice form, which makes Rice far longer than 280 bits, and the frame is checked block by block.
    """
    values = draw.integers(0, 1 << 16, (tile.blocks_per_frame, BLOCK_PIXELS)) | 1 << np.arange(BLOCK_PIXELS)
    frame = np.zeros((ROWS, tile.columns), dtype=np.int64)
    value_rows(frame, 0, values, tile)
    frame = as_counts(frame)
    lengths = code_blocks(frame_order(mapped_values(frame))).lengths
    if (lengths != MAX_BLOCK_BITS).any():
        raise RuntimeError(f"{(lengths != MAX_BLOCK_BITS).sum()} blocks of the largest frame are shorter")
    return frame


# edge case

def catalogue_blocks(draw, rice_k_count):
    """Blocks of mapped values that reach the corner cases of the choice of form."""
    pool = []
    for scale in range(13):
        values = draw.integers(0, 1 << scale, (4000, BLOCK_PIXELS))
        density = draw.integers(0, 1 << 16, (4000, 1))
        pool.append(np.where(draw.integers(0, 1 << 16, (4000, BLOCK_PIXELS)) < density, values, 0))
    pool = np.concatenate(pool)
    code = code_blocks(pool, rice_k_count)
    best_rice = code.rice_bits.min(axis=1)

    # each Rice k sent, and each tie with the next k
    wanted = []
    for k in range(rice_k_count):
        wanted.append((f"Rice k = {k}", code.modes == k))
        if k + 1 < rice_k_count:
            tie = (code.modes == k) & (code.rice_bits[:, k + 1] == best_rice)
            wanted.append((f"Rice k = {k} tied with k = {k + 1}", tie))

    blocks = []
    for name, found in wanted:
        if not found.any():
            raise RuntimeError(f"no candidate block for {name}")
        blocks.append(pool[np.argmax(found)])

    # Rice and bit-shuffled tied, from pools whose first value sets the plane count
    for plane_count in (1, 4, 8, 12):
        tied = []
        for scale in range(plane_count + 1):
            values = draw.integers(0, 1 << scale, (20000, BLOCK_PIXELS))
            values[:, 0] = (1 << (plane_count - 1)) | draw.integers(0, 1 << (plane_count - 1), 20000)
            tied.append(values)
        tied = np.concatenate(tied)
        tied_code = code_blocks(tied, rice_k_count)
        found = (tied_code.shuffled_bits == tied_code.rice_bits.min(axis=1)) & (tied_code.plane_count == plane_count)
        if not found.any():
            raise RuntimeError(f"no candidate block for Rice tied with bit-shuffled at n = {plane_count}")
        blocks.append(tied[np.argmax(found)])

    # bit-shuffled for every plane count, and with planes 1 to 14 skipped
    pixel = np.arange(BLOCK_PIXELS)
    for plane_count in range(17):
        blocks.append(np.where(pixel % 2 == 0, (1 << plane_count) >> 1, 0))
    blocks.append(np.where(pixel % 3 == 0, 0x8001, 0))

    # longest short value and an escape, both in Rice blocks
    blocks.append(np.where(pixel == 9, 15, 0))
    blocks.append(np.where(pixel == 5, 0xFFFF, draw.integers(0, 2, (BLOCK_PIXELS,))))
    return np.array(blocks)


def value_rows(frame, first_row, blocks, tile):
    """Fill tile rows from first_row with blocks of mapped values in frame order, then zeros."""
    row_count = -(-len(blocks) // tile.blocks_per_row)
    slots = np.zeros((row_count * tile.blocks_per_row, BLOCK_PIXELS), dtype=np.int64)
    slots[: len(blocks)] = blocks
    lane_values = slots.reshape(row_count, tile.blocks_per_lane_row, LANES, BLOCK_PIXELS).transpose(0, 2, 1, 3)
    lane_values = lane_values.reshape(row_count, LANES, tile.lane_columns)

    for offset in range(row_count):
        row = first_row + offset
        for lane in range(LANES):
            upper = [int(count) for count in frame[row - 1, lane::LANES]] if row else [0] * tile.lane_columns
            frame[row, lane::LANES] = reconstruct_row(lane_values[offset, lane].tolist(), upper)
    return first_row + row_count


def sent_bits(frame, rice_k_count, revision):
    """Coded bits of a frame after its header, row padding included in revision B."""
    lengths = code_blocks(frame_order(mapped_values(frame)), rice_k_count).lengths
    padding = row_padding_bits(lengths, tile_of(frame)) if revision == "B" else 0
    return int(lengths.sum() + np.sum(padding))


def edge_frame(draw, rice_k_count, tile, revision):
    columns = tile.columns
    frame = np.zeros((ROWS, columns), dtype=np.int64)
    lane_column = np.arange(columns) // LANES
    row_index = np.arange(ROWS)[:, None]

    # row 0 at full scale, then a fall to zero
    frame[0] = 0xFFFF

    # single spikes at the first and last lane columns of every lane
    frame[6, :LANES] = [1, 0xFFFF, 0x8000, 0x7FFF]
    frame[6, -LANES:] = [0x7FFF, 0x8000, 0xFFFF, 1]

    # a pair across the first block boundary
    frame[9, 15 * LANES : 17 * LANES] = 3

    # residuals of +/-32768 and +/-32767
    frame[12] = np.where(lane_column % 2 == 0, 0x8000, 0)
    frame[14] = np.where(lane_column % 2 == 0, 0x7FFF, 0)

    # steps into and out of bright regions, for every branch of the predictor
    frame[18:22, columns // 2 :] = 60000
    frame[22:26, : columns // 2] = 60000
    diagonal = lane_column[None, :] < (row_index[26:30] - 26) * (tile.lane_columns // 4) + tile.lane_columns // 8
    frame[26:30] = np.where(diagonal, 50000, 1000)

    # random counts at full scale and from 0 to 2, and a plane that the gradient branch predicts exactly
    frame[30:34] = draw.integers(0, 1 << 16, (4, columns))
    frame[34:38] = draw.integers(0, 3, (4, columns))
    frame[38:40] = 17 * row_index[38:40] + 3 * lane_column[None, :]
    catalogue_end = value_rows(frame, 40, catalogue_blocks(draw, rice_k_count), tile)

    # sparse hits, noise of a spread that changes every block, and mixed full-scale counts
    frame[catalogue_end + 4 : 112] = photon_hits(draw, (112 - catalogue_end - 4, columns), 0.05)
    spread = 1 << draw.integers(0, 14, (64, tile.blocks_per_lane_row, 1, LANES))
    spread = np.broadcast_to(spread, (64, tile.blocks_per_lane_row, BLOCK_PIXELS, LANES)).reshape(64, columns)
    frame[112:176] = 30000 + draw.noise(1, (64, columns)) * spread
    mixed = draw.integers(0, 1 << 16, (64, columns))
    frame[176:240] = np.where(draw.chance(0.5, (64, columns)), mixed, 0)

    # last row with spikes in the frame's corners
    frame[255, :LANES] = [0xFFFF, 1, 0x7FFF, 0x8000]
    frame[255, -LANES:] = [0x8000, 0x7FFF, 1, 0xFFFF]

    # one more count in the last row, chosen so that the coded bits end on a beat boundary and no padding is sent
    for count in range(1, 1 << 16):
        frame[255, 100 * LANES] = count
        if sent_bits(as_counts(frame), rice_k_count, revision) % BEAT_BITS == 0:
            return as_counts(frame)
    raise RuntimeError("no count in the last row ends the coded bits on a beat boundary")


def edge_coverage(frame, rice_k_count, revision):
    """Corner cases that the edge case must reach, each with whether this frame reaches it."""
    tile = tile_of(frame)
    lanes = lane_images(frame)
    left, upper, upper_left = neighbours(lanes)
    difference = lanes - median_prediction(left, upper, upper_left)
    high = np.maximum(left, upper)
    low = np.minimum(left, upper)
    code = encode_frame(frame, 0, rice_k_count).blocks
    rice = code.modes != SHUFFLED_MODE
    sent_k = np.where(rice, code.modes, 0)[:, None]
    best_rice = code.rice_bits.min(axis=1)
    quotient = code.values >> sent_k

    # isolated spikes, nothing else within one pixel in the lane
    padded = np.pad(lanes, ((0, 0), (1, 1), (1, 1)))
    around = sum(
        padded[:, 1 + dr : 1 + dr + ROWS, 1 + dc : 1 + dc + tile.lane_columns]
        for dr in (-1, 0, 1)
        for dc in (-1, 0, 1)
        if dr or dc
    )
    spike = (lanes != 0) & (around == 0)

    items = [
        ("an all-zero tile row", (frame == 0).all(axis=1).any()),
        ("a count of 0xFFFF", (frame == 0xFFFF).any()),
        ("d above max(a, b)", (upper_left > high).any()),
        ("d equal to max(a, b) with a and b apart", ((upper_left == high) & (left != upper)).any()),
        ("a, b and d equal and non-zero", ((left == upper) & (upper == upper_left) & (left > 0)).any()),
        ("d below min(a, b)", (upper_left < low).any()),
        ("d equal to min(a, b) with a and b apart", ((upper_left == low) & (left != upper)).any()),
        ("a + b - d with a above b", ((upper_left > low) & (upper_left < high) & (left > upper)).any()),
        ("a + b - d with a below b", ((upper_left > low) & (upper_left < high) & (left < upper)).any()),
    ]
    for value in (32768, -32768, 32767, -32767):
        items.append((f"x - p = {value:+d}", (difference == value).any()))
    for lane in range(LANES):
        for column in (0, tile.lane_columns - 1):
            items.append((f"an isolated spike in lane {lane}, lane column {column}", spike[lane, :, column].any()))
    for k in range(rice_k_count):
        items.append((f"a block sent as Rice k = {k}", (code.modes == k).any()))
    for plane_count in range(17):
        found = (code.modes == SHUFFLED_MODE) & (code.plane_count == plane_count)
        items.append((f"a block sent bit-shuffled with n = {plane_count}", found.any()))
    items += [
        ("a bit-shuffled block with a plane skipped", ((code.modes == SHUFFLED_MODE) & (code.planes == 0).any(axis=1)
                                                       & (code.plane_count > 1)).any()),
        ("a Rice block tied between two k", (rice & ((code.rice_bits == best_rice[:, None]).sum(axis=1) > 1)).any()),
        ("Rice and bit-shuffled tied", (code.shuffled_bits == best_rice).any()),
        (f"a block of exactly {MAX_BLOCK_BITS} bits", (code.lengths == MAX_BLOCK_BITS).any()),
        ("a value with q = 15 in a Rice block", (rice[:, None] & (quotient == 15)).any()),
        ("an escaped value in a Rice block", (rice[:, None] & (quotient >= 16)).any()),
        ("a value with q = 16 for some k tried", any(((code.values >> k) == 16).any() for k in range(rice_k_count))),
        ("coded bits that end on a beat boundary", sent_bits(frame, rice_k_count, revision) % BEAT_BITS == 0),
    ]

    # the ends of the rows and of the frame, where the column, block and group counters wrap
    last = tile.blocks_per_lane_row - 1
    row_end = code.modes[tile.blocks_per_row - 1 :: tile.blocks_per_row]
    row_end_planes = code.plane_count[tile.blocks_per_row - 1 :: tile.blocks_per_row]
    row_end_shuffled = row_end == SHUFFLED_MODE
    last_group = code.lengths.reshape(ROWS, last + 1, LANES)[:, last]
    items += [
        ("non-zero counts in the four corners of the tile", (frame[[0, 0, -1, -1], [0, -1, 0, -1]] != 0).all()),
        (f"block {last} of lane 3 sent as Rice", (~row_end_shuffled).any()),
        (f"block {last} of lane 3 sent bit-shuffled and all zero", (row_end_shuffled & (row_end_planes == 0)).any()),
        (f"block {last} of lane 3 sent bit-shuffled with planes", (row_end_shuffled & (row_end_planes > 0)).any()),
        (
            f"a block of {MAX_BLOCK_BITS} bits in every lane of group {last}",
            (last_group == MAX_BLOCK_BITS).any(axis=0).all(),
        ),
    ]
    return items


def row_padding_coverage(frame, rice_k_count):
    """Revision B's corner cases of row padding that the edge case must reach."""
    code = encode_frame(frame, 0, rice_k_count, "B")
    row_bits = code.blocks.lengths.reshape(-1, code.tile.blocks_per_row).sum(axis=1)
    padding = code.row_padding
    row_ends = np.cumsum(row_bits + padding) - padding
    return [
        ("a row with no padding", (padding == 0).any()),
        (f"a row with {ROW_ALIGN_BITS - 1} bits of padding", (padding == ROW_ALIGN_BITS - 1).any()),
        ("a row padded up to a 64-bit boundary", ((row_ends % BEAT_BITS > ROW_ALIGN_BITS)).any()),
        ("a row padded up to 32 modulo 64", ((row_ends % BEAT_BITS > 0) & (row_ends % BEAT_BITS < ROW_ALIGN_BITS)).any()),
    ]


def group_excess(code):
    """The longest group, and the largest excess over 1,024 bits a group of any run of consecutive groups.

    A group of four blocks takes 16 clocks of input, in which the output can take 1,024 bits. Row padding counts
    with the row's last group.
    """
    groups = code.blocks.lengths.reshape(-1, code.tile.blocks_per_lane_row, LANES).sum(axis=2).astype(np.int64)
    groups[:, -1] += code.row_padding
    excess = 0
    largest = 0
    for bits in groups.ravel() - 16 * BEAT_BITS:
        excess = max(0, excess + int(bits))
        largest = max(largest, excess)
    return int(groups.max()), largest


def build_cases(tile):
    if tile.columns == 1024:
        return {
            "workload": [
                (0x0000_FFFF, workload_frame(Draw(1), 0.01, [(120, 127, 3000, 40)], tile)),
                (0x0001_0000, workload_frame(Draw(2), 0.03, [(32, 35, 800, 10), (200, 215, 20000, 150)], tile)),
            ],
            "dense": [(0x0000_0000, dense_frame(Draw(3), tile))],
            "bright": [(0xFFFF_FFFF, bright_frame(Draw(4), tile))],
            "edge": [(0x8000_0000, edge_frame(Draw(5), RICE_K_COUNT, tile, "A"))],
        }
    return {
        "workload": [
            (0x0000_FFFF, workload_frame(Draw(11), 0.01, [(120, 127, 3000, 40)], tile)),
            (0x0001_0000, workload_frame(Draw(12), 0.03, [(32, 35, 800, 10), (200, 215, 20000, 150)], tile)),
        ],
        "dense": [(0x0000_0000, dense_frame(Draw(13), tile))],
        "bright": [(0xFFFF_FFFF, bright_frame(Draw(14), tile))],
        "edge": [(0x8000_0000, edge_frame(Draw(15), RICE_K_COUNT, tile, "B"))],
        "largest": [(0x7FFF_FFFF, largest_frame(Draw(16), tile))],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--width", type=int, choices=sorted(TILES), default=1024, help="tile columns")
    arguments = parser.parse_args()

    tile = TILES[arguments.width]
    set_names = NARROW_SETS if tile.columns == 1024 else WIDE_SETS
    cases = build_cases(tile)
    for set_name in set_names:
        if tuple(cases) != CASE_SETS[set_name].names:
            raise AssertionError("the case list differs from the one the self-test reads")

    # The 1,024-wide edge case serves revisions A and B, and the wide one revision B's stream alone.
    edge = cases["edge"][0][1]
    items = edge_coverage(edge, RICE_K_COUNT, CASE_SETS[set_names[0]].revision)
    items += row_padding_coverage(edge, RICE_K_COUNT)
    missing = [name for name, reached in items if not reached]
    if missing:
        for name in missing:
            print(f"edge case misses {name}", file=sys.stderr)
        return 1

    for set_name in set_names:
        case_set = CASE_SETS[set_name]
        case_set.pixel_directory.mkdir(parents=True, exist_ok=True)
        case_set.code_directory.mkdir(parents=True, exist_ok=True)
    for name, frames in cases.items():
        pixels = [beat for _, frame in frames for beat in beats_from_frame(frame).tolist()]
        write_words(case_path(name, "pix", set_names[0]), pixels)
        for set_name in set_names:
            revision = CASE_SETS[set_name].revision
            code = []
            table = []
            summary = []
            for frame_number, frame in frames:
                frame_code = encode_frame(frame, frame_number, RICE_K_COUNT, revision)
                code.extend(frame_code.beats.tolist())
                table.append(frame_number << 32 | len(frame_code.beats))
                if revision == "B":
                    longest, excess = group_excess(frame_code)
                    summary.append(
                        f"frame 0x{frame_number:08x}: {len(frame_code.beats)} beats, "
                        f"FRAME_BYTES {8 * len(frame_code.beats)}, "
                        f"longest group {longest} bits, largest run excess {excess} bits"
                    )
            write_words(case_path(name, "code", set_name), code)
            write_words(case_path(name, "frames", set_name), table)
            print(f"{name}, {CASE_SETS[set_name].label}: {len(frames)} frames, {len(code)} output beats")
            for line in summary:
                print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
