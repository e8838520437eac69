"""Decoder of the Halite-FCMP coded stream, written apart from the encoder."""

from dataclasses import dataclass

import numpy as np

HEADER_TAG = 0x4843_4D50
ROWS = 256
LANES = 4
LANE_COLUMNS = 256
BLOCK_PIXELS = 16
SHUFFLED_MODE = 15


class DecodeError(Exception):
    pass


@dataclass
class DecodedFrame:
    frame_number: int
    pixels: np.ndarray
    first_beat: int
    beat_count: int


class BitReader:
    def __init__(self, beats, first_beat):
        self.words = list(beats) + [0]
        self.end = len(beats) * 64
        self.position = first_beat * 64

    def read(self, width):
        index, offset = divmod(self.position, 64)
        window = self.words[index] >> offset
        if offset + width > 64:
            window |= self.words[index + 1] << (64 - offset)
        self.position += width
        if self.position > self.end:
            raise DecodeError("the stream ends inside a frame")
        return window & ((1 << width) - 1)

    def unary(self, limit):
        """Count one bits up to limit, and take the terminating zero below the limit."""
        if self.position >= self.end:
            raise DecodeError("the stream ends inside a frame")
        index, offset = divmod(self.position, 64)
        window = (self.words[index] >> offset) | (self.words[index + 1] << (64 - offset))
        window &= (1 << limit) - 1
        ones = (window ^ (window + 1)).bit_length() - 1
        self.read(ones + 1 if ones < limit else limit)
        return ones

    def align(self):
        """Skip to the next beat; the padding must be zero."""
        padding = -self.position % 64
        if self.read(padding):
            raise DecodeError(f"non-zero padding before bit {self.position}")
        return self.position // 64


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


def unmap(value):
    residual = value >> 1
    if value & 1:
        residual ^= 0xFFFF
    return residual


def reconstruct_row(values, upper):
    """Undo the median prediction along one lane row, given the row above it."""
    pixels = []
    left = 0
    upper_left = 0
    for column in range(LANE_COLUMNS):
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


def decode_frame(beats, first_beat, rice_k_count):
    header = int(beats[first_beat])
    if header >> 32 != HEADER_TAG:
        raise DecodeError(f"beat {first_beat} is no frame header: {header:016x}")
    reader = BitReader(beats, first_beat + 1)

    # blocks in frame order
    lane_rows = [[[0] * LANE_COLUMNS for _ in range(ROWS)] for _ in range(LANES)]
    for row in range(ROWS):
        for block in range(LANE_COLUMNS // BLOCK_PIXELS):
            for lane in range(LANES):
                mode = reader.read(4)
                if mode == SHUFFLED_MODE:
                    values = shuffled_values(reader)
                elif mode < rice_k_count:
                    values = rice_values(reader, mode)
                else:
                    raise DecodeError(f"reserved mode {mode} at row {row}, block {block}, lane {lane}")
                start = block * BLOCK_PIXELS
                lane_rows[lane][row][start : start + BLOCK_PIXELS] = values
    end_beat = reader.align()

    # pixels, lane column c of lane i at tile column 4c + i
    pixels = np.zeros((ROWS, LANES * LANE_COLUMNS), dtype=np.uint16)
    for lane in range(LANES):
        upper = [0] * LANE_COLUMNS
        for row in range(ROWS):
            upper = reconstruct_row(lane_rows[lane][row], upper)
            pixels[row, lane::LANES] = upper
    return DecodedFrame(header & 0xFFFF_FFFF, pixels, first_beat, end_beat - first_beat)


def decode_stream(beats, rice_k_count=8):
    """Decode every frame of a coded stream, given as a sequence of 64-bit beats."""
    beats = [int(beat) for beat in beats]
    frames = []
    position = 0
    while position < len(beats):
        frame = decode_frame(beats, position, rice_k_count)
        frames.append(frame)
        position += frame.beat_count
    return frames
