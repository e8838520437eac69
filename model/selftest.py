"""Round trip of every generated case through the reference encoder and the decoder."""

import argparse
import sys
import traceback

import numpy as np

from case_files import CASE_NAMES, read_case
from halite_decode import DecodeError, decode_stream
from halite_model import (
    COLUMNS,
    HEADER_TAG,
    RICE_K_COUNT,
    RICE_K_COUNTS,
    ROWS,
    block_fields,
    code_blocks,
    encode_frame,
    pack_fields,
)

# a mismatch exits with 1, anything that stops the test itself with 2
MISMATCH = 1
BROKEN = 2


def compare(label, frames, decoded):
    failures = []
    if len(decoded) != len(frames):
        return [f"{label}: {len(decoded)} frames decoded, {len(frames)} expected"]
    for index, ((frame_number, beat_count, pixels), result) in enumerate(zip(frames, decoded)):
        if result.frame_number != frame_number:
            failures.append(f"{label} frame {index}: number 0x{result.frame_number:08x}, not 0x{frame_number:08x}")
        if result.beat_count != beat_count:
            failures.append(f"{label} frame {index}: {result.beat_count} beats, not {beat_count}")
        wrong = np.argwhere(result.pixels != pixels)
        if len(wrong):
            row, column = wrong[0]
            failures.append(
                f"{label} frame {index}: {len(wrong)} pixels differ, first at row {row}, tile column {column}"
            )
    return failures


def decode_and_compare(label, stream, frames, rice_k_count):
    try:
        decoded = decode_stream(stream, rice_k_count)
    except DecodeError as error:
        return [f"{label}: decoding stops: {error}"]
    return compare(label, frames, decoded)


def check_examples():
    """Streams worked out by hand from the plan's text, without the decoder."""
    failures = []
    zeros = [0] * 16
    eight_fives = [5, 0] * 8
    examples = [
        ("an all-zero block", zeros, 15, 9, 0x00F),
        ("a single value of 1", [1] + zeros[1:], 0, 21, 0x010),
        ("values 2 and 1", [2, 1] + zeros[2:], 0, 23, 0x0B0),
        ("planes 0 and 2 of eight pixels", eight_fives, 15, 43, 0xF | 3 << 4 | 1 << 9 | 0x5555 << 11 | 0x5555 << 27),
    ]
    for label, values, mode, length, stream in examples:
        code = code_blocks([values], RICE_K_COUNT)
        found = (int(code.modes[0]), int(code.lengths[0]), int(pack_fields(*block_fields(code))[0]))
        if found != (mode, length, stream):
            failures.append(f"{label}: mode, bits and stream {found}, expected {(mode, length, stream)}")

    # one count of 1 in lane 2 at row 0 and lane column 0, so lanes 0 and 1 come first
    frame = np.zeros((ROWS, COLUMNS), dtype=np.uint16)
    frame[0, 2] = 1
    beats = encode_frame(frame, 0x1234_5678, RICE_K_COUNT).beats
    first = (0x0F | 0x0F << 9 | 0xB0 << 18 | 0x0F << 41 | 0x0F << 50 | 0x0F << 59) & (1 << 64) - 1
    if int(beats[0]) != HEADER_TAG << 32 | 0x1234_5678 or int(beats[1]) != first:
        failures.append(f"frame with one count: beats {int(beats[0]):016x} {int(beats[1]):016x}")
    return failures


def check_case(name, corrupt):
    frames, table, code = read_case(name)
    failures = []

    # encoder against the committed expected output
    encoded = []
    expected = []
    for frame, (frame_number, beat_count) in zip(frames, table):
        beats = encode_frame(frame, frame_number, RICE_K_COUNT).beats.tolist()
        if len(beats) != beat_count:
            failures.append(f"{name}: frame 0x{frame_number:08x} encodes to {len(beats)} beats, not {beat_count}")
        encoded.extend(beats)
        expected.append((frame_number, beat_count, frame))
    if encoded != code:
        first = next((i for i, (a, b) in enumerate(zip(encoded, code)) if a != b), min(len(encoded), len(code)))
        failures.append(f"{name}: the encoder's output differs from {name}.code.hex from beat {first}")

    # decoder back to the frames
    stream = list(code)
    if corrupt:
        beat = table[0][1] // 2
        stream[beat] ^= 1 << 29
        print(f"{name}: bit 29 of beat {beat} flipped")
    failures += decode_and_compare(name, stream, expected, RICE_K_COUNT)
    return failures


def check_rice_k_counts():
    frames, table, _ = read_case("edge")
    frame_number = table[0][0]
    failures = []
    for rice_k_count in RICE_K_COUNTS:
        beats = encode_frame(frames[0], frame_number, rice_k_count).beats.tolist()
        label = f"edge at RICE_K_COUNT = {rice_k_count}"
        failures += decode_and_compare(label, beats, [(frame_number, len(beats), frames[0])], rice_k_count)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of every case's stream before decoding")
    arguments = parser.parse_args()

    try:
        failures = check_examples()
        print(f"worked examples: {'FAIL' if failures else 'pass'}")
        for name in CASE_NAMES:
            case_failures = check_case(name, arguments.corrupt)
            print(f"{name}: {'FAIL' if case_failures else 'pass'}")
            failures += case_failures
        rice_failures = check_rice_k_counts()
        print(f"edge at RICE_K_COUNT = 6 to 12: {'FAIL' if rice_failures else 'pass'}")
        failures += rice_failures
    except Exception:
        traceback.print_exc()
        print("SELFTEST ERROR")
        return BROKEN

    for failure in failures:
        print(failure)
    print("SELFTEST FAIL" if failures else "SELFTEST PASS")
    return MISMATCH if failures else 0


if __name__ == "__main__":
    sys.exit(main())
