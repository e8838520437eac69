"""Bit-exact reference encoder of one Halite-FCMP frame."""

from dataclasses import dataclass

import numpy as np

ROWS = 256
COLUMNS = 1024
LANES = 4
LANE_COLUMNS = COLUMNS // LANES
BLOCK_PIXELS = 16
BLOCKS_PER_LANE_ROW = LANE_COLUMNS // BLOCK_PIXELS
BLOCKS_PER_FRAME = ROWS * BLOCKS_PER_LANE_ROW * LANES
BEATS_PER_FRAME = ROWS * LANE_COLUMNS
BEAT_BITS = 64
ROW_ALIGN_BITS = 32
BLOCKS_PER_ROW = BLOCKS_PER_LANE_ROW * LANES
REVISIONS = ("A", "B")

RICE_K_COUNT = 6
RICE_K_COUNTS = range(6, 13)
SHUFFLED_MODE = 15
MODE_BITS = 4
PLANE_COUNT_BITS = 5
PLANES = 16
ESCAPE_QUOTIENT = 16
ESCAPE_BITS = ESCAPE_QUOTIENT + 16
MAX_BLOCK_BITS = MODE_BITS + PLANE_COUNT_BITS + (PLANES - 1) + PLANES * BLOCK_PIXELS
HEADER_TAG = 0x4843_4D50
WIDE_HEADER_TAG = 0x4843_4D57


@dataclass(frozen=True)
class Tile:
    """Tile geometry and header constant of one design, the 1,024-wide block or the 2,048-wide derivative."""

    columns: int
    header_tag: int

    @property
    def lane_columns(self):
        return self.columns // LANES

    @property
    def blocks_per_lane_row(self):
        return self.lane_columns // BLOCK_PIXELS

    @property
    def blocks_per_row(self):
        return self.blocks_per_lane_row * LANES

    @property
    def blocks_per_frame(self):
        return ROWS * self.blocks_per_row

    @property
    def beats_per_frame(self):
        return ROWS * self.lane_columns


TILES = {1024: Tile(COLUMNS, HEADER_TAG), 2048: Tile(2048, WIDE_HEADER_TAG)}
NARROW = TILES[1024]
WIDE = TILES[2048]


@dataclass
class BlockCode:
    values: np.ndarray
    rice_bits: np.ndarray
    planes: np.ndarray
    plane_count: np.ndarray
    shuffled_bits: np.ndarray
    modes: np.ndarray
    lengths: np.ndarray


@dataclass
class FrameCode:
    frame_number: int
    rice_k_count: int
    revision: str
    beats: np.ndarray
    blocks: BlockCode
    row_padding: np.ndarray
    tile: Tile = NARROW


def tile_of(frame):
    """The tile whose shape a frame has."""
    frame = np.asarray(frame)
    if frame.ndim != 2 or frame.shape[0] != ROWS or frame.shape[1] not in TILES or frame.dtype != np.uint16:
        raise ValueError(
            f"a frame is a {ROWS} x {' or '.join(map(str, TILES))} array of uint16, not {frame.shape} {frame.dtype}"
        )
    return TILES[frame.shape[1]]


def lane_images(frame):
    """Split a tile (row, tile column) into lane images (lane, row, lane column)."""
    tile = tile_of(frame)
    return np.asarray(frame).reshape(ROWS, tile.lane_columns, LANES).transpose(2, 0, 1).astype(np.int64)


def neighbours(lanes):
    left = np.zeros_like(lanes)
    left[:, :, 1:] = lanes[:, :, :-1]

    upper = np.zeros_like(lanes)
    upper[:, 1:, :] = lanes[:, :-1, :]

    upper_left = np.zeros_like(lanes)
    upper_left[:, 1:, 1:] = lanes[:, :-1, :-1]
    return left, upper, upper_left


def median_prediction(left, upper, upper_left):
    low = np.minimum(left, upper)
    high = np.maximum(left, upper)
    gradient = left + upper - upper_left
    return np.where(upper_left >= high, low, np.where(upper_left <= low, high, gradient))


def map_residual(residual):
    """Zigzag map of a residual taken modulo 2^16 and read as signed."""
    residual = residual & 0xFFFF
    sign = residual >> 15
    return ((residual << 1) & 0xFFFF) ^ (sign * 0xFFFF)


def mapped_values(frame):
    """Mapped residual of every pixel, as lane images (lane, row, lane column)."""
    lanes = lane_images(frame)
    prediction = median_prediction(*neighbours(lanes))
    return map_residual(lanes - prediction)


def frame_order(lane_values):
    """Cut lane images into blocks, one row per block in frame order (row, block, lane)."""
    blocks = lane_values.reshape(LANES, ROWS, -1, BLOCK_PIXELS)
    return blocks.transpose(1, 2, 0, 3).reshape(-1, BLOCK_PIXELS)


def rice_value_bits(values, k):
    quotient = values >> k
    return np.where(quotient < ESCAPE_QUOTIENT, quotient + 1 + k, ESCAPE_BITS)


def code_blocks(values, rice_k_count=RICE_K_COUNT):
    """Costs of every form for blocks of 16 mapped values, and the form each block takes."""
    if rice_k_count not in RICE_K_COUNTS:
        raise ValueError(f"RICE_K_COUNT must be 6 to 12, not {rice_k_count}")
    values = np.asarray(values, dtype=np.int64).reshape(-1, BLOCK_PIXELS)

    # Rice costs, one column per k
    rice_bits = np.stack(
        [MODE_BITS + rice_value_bits(values, k).sum(axis=1) for k in range(rice_k_count)], axis=1
    )

    # bit planes, bit i from pixel i
    plane_index = np.arange(PLANES)
    pixel_index = np.arange(BLOCK_PIXELS)
    plane_bits = (values[:, None, :] >> plane_index[None, :, None]) & 1
    planes = (plane_bits << pixel_index[None, None, :]).sum(axis=2)
    sent = planes != 0
    highest = PLANES - 1 - np.argmax(sent[:, ::-1], axis=1)
    plane_count = np.where(sent.any(axis=1), highest + 1, 0)
    shuffled_bits = (
        MODE_BITS + PLANE_COUNT_BITS + np.maximum(plane_count - 1, 0) + PLANES * sent.sum(axis=1)
    )

    # choice, ties to bit-shuffled and then to the smallest k
    best_k = np.argmin(rice_bits, axis=1)
    best_rice_bits = rice_bits[np.arange(len(values)), best_k]
    shuffled = shuffled_bits <= best_rice_bits
    modes = np.where(shuffled, SHUFFLED_MODE, best_k)
    lengths = np.where(shuffled, shuffled_bits, best_rice_bits)
    return BlockCode(values, rice_bits, planes, plane_count, shuffled_bits, modes, lengths)


def block_fields(code):
    """Fields of every block as (value, width) slots; a slot of width 0 sends nothing."""
    count = len(code.modes)
    slots = 1 + 2 * BLOCK_PIXELS
    field_values = np.zeros((count, slots), dtype=np.int64)
    widths = np.zeros((count, slots), dtype=np.int64)

    # mode
    field_values[:, 0] = code.modes
    widths[:, 0] = MODE_BITS

    # Rice, a unary part and a low part per value
    rice = code.modes != SHUFFLED_MODE
    k = code.modes[rice][:, None]
    values = code.values[rice]
    quotient = values >> k
    short = quotient < ESCAPE_QUOTIENT
    unary = (1 << np.minimum(quotient, ESCAPE_QUOTIENT)) - 1
    field_values[rice, 1::2] = unary
    widths[rice, 1::2] = np.where(short, quotient + 1, ESCAPE_QUOTIENT)
    field_values[rice, 2::2] = np.where(short, values & ((1 << k) - 1), values)
    widths[rice, 2::2] = np.where(short, k, 16)

    # bit-shuffled, plane count, flags and the non-zero planes
    shuffled = ~rice
    plane_count = code.plane_count[shuffled]
    planes = code.planes[shuffled]
    flag_width = np.maximum(plane_count - 1, 0)
    occupied = ((planes != 0) << np.arange(PLANES)).sum(axis=1)
    field_values[shuffled, 1] = plane_count
    widths[shuffled, 1] = PLANE_COUNT_BITS
    field_values[shuffled, 2] = occupied & ((1 << flag_width) - 1)
    widths[shuffled, 2] = flag_width
    field_values[shuffled, 3 : 3 + PLANES] = planes
    widths[shuffled, 3 : 3 + PLANES] = np.where(planes != 0, 16, 0)

    if not np.array_equal(widths.sum(axis=1), code.lengths):
        raise AssertionError("block fields disagree with the block costs")
    return field_values, widths


def row_padding_bits(lengths, tile=NARROW):
    """Revision B's zeros after each row, up to the next multiple of 32 of the stream position.

    Every row starts on such a multiple, so a row's padding depends on its own blocks alone.
    """
    row_bits = np.asarray(lengths).reshape(-1, tile.blocks_per_row).sum(axis=1)
    return -row_bits % ROW_ALIGN_BITS


def add_row_padding(field_values, widths, padding, tile=NARROW):
    """One more slot on every block, which is the row padding on a row's last block and empty elsewhere."""
    padding_widths = np.zeros((len(widths), 1), dtype=np.int64)
    padding_widths[tile.blocks_per_row - 1 :: tile.blocks_per_row, 0] = padding
    return (
        np.concatenate([field_values, np.zeros_like(padding_widths)], axis=1),
        np.concatenate([widths, padding_widths], axis=1),
    )


def pack_fields(field_values, widths):
    """Pack fields LSB first into 64-bit beats, zero-padded to the last beat's end."""
    field_values = field_values.ravel()
    widths = widths.ravel()
    total = int(widths.sum())
    starts = np.cumsum(widths) - widths
    owner = np.repeat(np.arange(len(widths)), widths)
    offsets = np.arange(total) - starts[owner]
    bits = ((field_values[owner] >> offsets) & 1).astype(np.uint8)
    bits = np.concatenate([bits, np.zeros(-total % BEAT_BITS, dtype=np.uint8)])
    return np.packbits(bits, bitorder="little").view("<u8").astype(np.uint64)


def encode_frame(frame, frame_number, rice_k_count=RICE_K_COUNT, revision="A"):
    """Output beats of one frame: header, blocks in frame order (each row padded in revision B), zero padding.

    The frame's width picks the tile. The wide derivative sends revision B's stream, and revision A's is kept at
    that width only for the self-test's comparison of the two.
    """
    if not 0 <= frame_number < 1 << 32:
        raise ValueError(f"frame number {frame_number} does not fit 32 bits")
    if revision not in REVISIONS:
        raise ValueError(f"revision must be one of {REVISIONS}, not {revision!r}")
    tile = tile_of(frame)
    code = code_blocks(frame_order(mapped_values(frame)), rice_k_count)
    fields = block_fields(code)
    padding = row_padding_bits(code.lengths, tile)
    if revision == "B":
        fields = add_row_padding(*fields, padding, tile)
    else:
        padding = np.zeros_like(padding)
    header = np.array([tile.header_tag << 32 | frame_number], dtype=np.uint64)
    beats = np.concatenate([header, pack_fields(*fields)])
    return FrameCode(frame_number, rice_k_count, revision, beats, code, padding, tile)
