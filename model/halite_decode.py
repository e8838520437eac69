"""Decoder of the Halite-FCMP coded stream, written apart from the encoder.

In revision B every row starts on a 32-bit boundary of the stream. The decoder then finds the row starts with a
pass that only measures blocks, and decodes each row on its own from its start with a reader that can't see past
the row's end, last row first, as a host would hand the rows to separate workers.
"""

from dataclasses import dataclass

import numpy as np

ROWS = 256
LANES = 4
BLOCK_PIXELS = 16
SHUFFLED_MODE = 15
ROW_ALIGN_BITS = 32

# header constant by tile width; the 2,048-wide derivative's stream always has revision B's row padding
HEADER_TAGS = {1024: 0x4843_4D50, 2048: 0x4843_4D57}


class DecodeError(Exception):
    pass


@dataclass
class DecodedFrame:
    frame_number: int
    pixels: np.ndarray
    first_beat: int
    beat_count: int
    row_starts: list
    row_ends: list


class BitReader:
    """Reads the stream LSB first from bit position, and stops at bit end (the end of the beats by default)."""

    def __init__(self, beats, position, end=None):
        self.words = list(beats) + [0]
        self.end = len(beats) * 64 if end is None else end
        self.position = position

    def read(self, width):
        index, offset = divmod(self.position, 64)
        window = self.words[index] >> offset
        if offset + width > 64:
            window |= self.words[index + 1] << (64 - offset)
        self.position += width
        if self.position > self.end:
            raise DecodeError(f"a read runs past bit {self.end}")
        return window & ((1 << width) - 1)

    def read_past(self, width):
        self.position += width
        if self.position > self.end:
            raise DecodeError(f"a read runs past bit {self.end}")

    def unary(self, limit):
        """Count one bits up to limit, and take the terminating zero below the limit."""
        if self.position >= self.end:
            raise DecodeError(f"a read runs past bit {self.end}")
        index, offset = divmod(self.position, 64)
        window = (self.words[index] >> offset) | (self.words[index + 1] << (64 - offset))
        window &= (1 << limit) - 1
        ones = (window ^ (window + 1)).bit_length() - 1
        self.read(ones + 1 if ones < limit else limit)
        return ones

    def align(self, boundary=64):
        """Skip to the next multiple of boundary; the padding must be zero."""
        padding = -self.position % boundary
        if self.read(padding):
            raise DecodeError(f"non-zero padding before bit {self.position}")
        return self.position // boundary


def rice_values(reader, k):
    values = []
    for _ in range(BLOCK_PIXELS):
        quotient = reader.unary(16)
        if quotient == 16:
            value = reader.read(16)
            if value >> k < 16:
                raise DecodeError(f"escaped value {value} fits the short form of k = {k}")
        else:
            value = quotient << k | reader.read(k)
        values.append(value)
    return values


def shuffled_values(reader):
    plane_count = reader.read(5)
    if plane_count > 16:
        raise DecodeError(f"plane count {plane_count} above 16")
    flags = reader.read(max(plane_count - 1, 0))
    if plane_count:
        flags |= 1 << (plane_count - 1)

    values = [0] * BLOCK_PIXELS
    for plane in range(plane_count):
        if not flags >> plane & 1:
            continue
        word = reader.read(16)
        if word == 0:
            raise DecodeError(f"plane {plane} is flagged but zero")
        for pixel in range(BLOCK_PIXELS):
            values[pixel] |= (word >> pixel & 1) << plane
    return values


def block_values(reader, rice_k_count, where):
    mode = reader.read(4)
    if mode == SHUFFLED_MODE:
        return shuffled_values(reader)
    if mode < rice_k_count:
        return rice_values(reader, mode)
    raise DecodeError(f"reserved mode {mode} at {where}")


def skip_block(reader, rice_k_count, where):
    """Move past one block, reading no more than its length needs."""
    mode = reader.read(4)
    if mode == SHUFFLED_MODE:
        plane_count = reader.read(5)
        if plane_count > 16:
            raise DecodeError(f"plane count {plane_count} above 16 at {where}")
        flags = reader.read(max(plane_count - 1, 0))
        sent = bin(flags).count("1") + (plane_count > 0)
        reader.read_past(16 * sent)
    elif mode < rice_k_count:
        for _ in range(BLOCK_PIXELS):
            reader.read_past(16 if reader.unary(16) == 16 else mode)
    else:
        raise DecodeError(f"reserved mode {mode} at {where}")


def unmap(value):
    residual = value >> 1
    if value & 1:
        residual ^= 0xFFFF
    return residual


def reconstruct_row(values, upper):
    """Undo the median prediction along one lane row, given the row above it."""
    if len(values) != len(upper):
        raise ValueError(f"a lane row of {len(values)} values under a row of {len(upper)}")
    pixels = []
    left = 0
    upper_left = 0
    for column in range(len(values)):
        up = upper[column]
        low, high = (left, up) if left <= up else (up, left)
        if upper_left >= high:
            prediction = low
        elif upper_left <= low:
            prediction = high
        else:
            prediction = left + up - upper_left
        pixel = (prediction + unmap(values[column])) & 0xFFFF
        pixels.append(pixel)
        left = pixel
        upper_left = up
    return pixels


def row_starts(beats, position, rice_k_count, lane_columns):
    """Revision B: the stream position of every row's first block, and of the end of the last row's padding."""
    reader = BitReader(beats, position)
    starts = [position]
    for row in range(ROWS):
        for block in range(lane_columns // BLOCK_PIXELS * LANES):
            skip_block(reader, rice_k_count, f"row {row}, block {block // LANES}, lane {block % LANES}")
        reader.read_past(-reader.position % ROW_ALIGN_BITS)
        starts.append(reader.position)
    return starts


def decode_row(beats, start, end, row, rice_k_count, lane_columns):
    """Values of one row's blocks, read from the row's own span of the stream only."""
    reader = BitReader(beats, start, end)
    values = [[0] * lane_columns for _ in range(LANES)]
    for block in range(lane_columns // BLOCK_PIXELS):
        for lane in range(LANES):
            column = block * BLOCK_PIXELS
            values[lane][column : column + BLOCK_PIXELS] = block_values(
                reader, rice_k_count, f"row {row}, block {block}, lane {lane}"
            )
    row_end = reader.position
    reader.align(ROW_ALIGN_BITS)
    if reader.position != end:
        raise DecodeError(f"row {row} ends at bit {reader.position}, and the next row starts at bit {end}")
    return values, row_end


def decode_frame(beats, first_beat, rice_k_count, revision="A", columns=1024):
    lane_columns = columns // LANES
    header = int(beats[first_beat])
    if header >> 32 != HEADER_TAGS[columns]:
        raise DecodeError(f"beat {first_beat} is no frame header of the {columns}-wide tile: {header:016x}")
    position = (first_beat + 1) * 64

    # values of every lane row, and where each row starts and ends in the stream
    lane_rows = [[None] * ROWS for _ in range(LANES)]
    if revision == "B":
        starts = row_starts(beats, position, rice_k_count, lane_columns)
        ends = [None] * ROWS
        for row in reversed(range(ROWS)):
            values, ends[row] = decode_row(beats, starts[row], starts[row + 1], row, rice_k_count, lane_columns)
            for lane in range(LANES):
                lane_rows[lane][row] = values[lane]
        starts = starts[:ROWS]
        reader = BitReader(beats, ends[-1])
        reader.align(ROW_ALIGN_BITS)
    else:
        reader = BitReader(beats, position)
        starts = []
        ends = []
        for row in range(ROWS):
            starts.append(reader.position)
            for lane in range(LANES):
                lane_rows[lane][row] = [0] * lane_columns
            for block in range(lane_columns // BLOCK_PIXELS):
                for lane in range(LANES):
                    start = block * BLOCK_PIXELS
                    lane_rows[lane][row][start : start + BLOCK_PIXELS] = block_values(
                        reader, rice_k_count, f"row {row}, block {block}, lane {lane}"
                    )
            ends.append(reader.position)
    end_beat = reader.align()

    # pixels, lane column c of lane i at tile column 4c + i
    pixels = np.zeros((ROWS, columns), dtype=np.uint16)
    for lane in range(LANES):
        upper = [0] * lane_columns
        for row in range(ROWS):
            upper = reconstruct_row(lane_rows[lane][row], upper)
            pixels[row, lane::LANES] = upper
    return DecodedFrame(header & 0xFFFF_FFFF, pixels, first_beat, end_beat - first_beat, starts, ends)


def decode_stream(beats, rice_k_count=8, revision="A", columns=1024):
    """Decode every frame of a coded stream of either revision and tile width, given as a sequence of 64-bit beats."""
    if columns not in HEADER_TAGS:
        raise ValueError(f"the tile is {' or '.join(map(str, HEADER_TAGS))} columns wide, not {columns}")
    beats = [int(beat) for beat in beats]
    frames = []
    position = 0
    while position < len(beats):
        frame = decode_frame(beats, position, rice_k_count, revision, columns)
        frames.append(frame)
        position += frame.beat_count
    return frames
