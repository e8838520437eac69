"""Round trip of every generated case of both revisions and of the wide derivative through the reference encoder and
the decoder.

With --corrupt, one bit of every case's stream is flipped before decoding, and every case must then fail.
"""

import argparse
import sys
import traceback

import numpy as np

from case_files import CASE_SETS, read_case
from halite_decode import DecodeError, decode_stream
from halite_model import (
    BEAT_BITS,
    COLUMNS,
    HEADER_TAG,
    REVISIONS,
    WIDE,
    RICE_K_COUNT,
    RICE_K_COUNTS,
    ROW_ALIGN_BITS,
    ROWS,
    block_fields,
    code_blocks,
    encode_frame,
    pack_fields,
)

# a mismatch exits with 1, anything that stops the test itself with 2, and so does a corruption that goes unseen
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


def decode_and_compare(label, stream, frames, rice_k_count, revision, columns=COLUMNS):
    try:
        decoded = decode_stream(stream, rice_k_count, revision, columns)
    except DecodeError as error:
        return [f"{label}: decoding stops: {error}"], None
    return compare(label, frames, decoded), decoded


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

    # The same frame in revision B. Row 0 is 63 all-zero blocks and 23 bits, 590 in all, so 18 bits of padding
    # follow and row 1 starts at position 608, bit 32 of beat 10. Beat 10 holds the mode of row 0's last block at
    # bit 5, then lanes 0 and 1 of row 1 as all-zero blocks and lane 2 as a single value of 1 (bit 4 of 0x010).
    beats = encode_frame(frame, 0x1234_5678, RICE_K_COUNT, "B").beats
    row_one = 0x0F << 5 | 0x0F << 32 | 0x0F << 41 | 1 << 54
    if len(beats) != 2306 or int(beats[1]) != first or int(beats[10]) != row_one:
        failures.append(f"frame with one count in revision B: {len(beats)} beats, beat 10 {int(beats[10]):016x}")

    # The same count in the wide tile. Row 0 is 127 all-zero blocks and 23 bits, 1,166 in all, so 18 bits of
    # padding follow and row 1 starts at position 1,184, bit 32 of beat 19, which holds what beat 10 holds above.
    # Row 1 is padded to 1,184 too and rows 2 to 255 are 1,152 bits with none, so the frame takes
    # 1 + (2 * 1,184 + 254 * 1,152) / 64 = 4,610 beats.
    frame = np.zeros((ROWS, WIDE.columns), dtype=np.uint16)
    frame[0, 2] = 1
    beats = encode_frame(frame, 0x1234_5678, RICE_K_COUNT, "B").beats
    wide_header = 0x4843_4D57 << 32 | 0x1234_5678
    if len(beats) != 4610 or int(beats[0]) != wide_header or int(beats[1]) != first or int(beats[19]) != row_one:
        failures.append(f"wide frame with one count: {len(beats)} beats, header {int(beats[0]):016x}, "
                        f"beat 19 {int(beats[19]):016x}")
    return failures


def stream_bits(beats):
    return np.unpackbits(np.array(beats, dtype="<u8").view(np.uint8), bitorder="little")


def without_row_padding(bits, decoded):
    """Stream bits of a revision B frame's blocks, with every row's padding taken out."""
    return np.concatenate([bits[start:end] for start, end in zip(decoded.row_starts, decoded.row_ends)])


def check_case(name, case_set, corrupt):
    revision = CASE_SETS[case_set].revision
    columns = CASE_SETS[case_set].width
    label = {"A": name, "B": f"{name} revision B"}.get(case_set, f"{name} {case_set}")
    frames, table, code = read_case(name, case_set)
    failures = []

    # encoder against the committed expected output
    encoded = []
    expected = []
    for frame, (frame_number, beat_count) in zip(frames, table):
        beats = encode_frame(frame, frame_number, RICE_K_COUNT, revision).beats.tolist()
        if len(beats) != beat_count:
            failures.append(f"{label}: frame 0x{frame_number:08x} encodes to {len(beats)} beats, not {beat_count}")
        encoded.extend(beats)
        expected.append((frame_number, beat_count, frame))
    if encoded != code:
        first = next((i for i, (a, b) in enumerate(zip(encoded, code)) if a != b), min(len(encoded), len(code)))
        failures.append(f"{label}: the encoder's output differs from the committed case from beat {first}")

    # decoder back to the frames
    stream = list(code)
    if corrupt:
        beat = table[0][1] // 2
        stream[beat] ^= 1 << 29
        print(f"{label}: bit 29 of beat {beat} flipped")
    decode_failures, decoded = decode_and_compare(label, stream, expected, RICE_K_COUNT, revision, columns)
    failures += decode_failures

    # Revision B's rows start on 32-bit boundaries, and without the padding its stream is revision A's. The wide
    # derivative has no committed revision A stream, so the encoder's is taken.
    if revision == "B" and not decode_failures:
        if case_set == "B":
            _, table_a, code_a = read_case(name, "A")
        else:
            code_a = []
            table_a = []
            for frame, (frame_number, _) in zip(frames, table):
                beats = encode_frame(frame, frame_number, RICE_K_COUNT, "A").beats.tolist()
                code_a.extend(beats)
                table_a.append((frame_number, len(beats)))
        bits_a = stream_bits(code_a)
        bits_b = stream_bits(stream)
        first_beat_a = 0
        for index, (result, (_, beats_a)) in enumerate(zip(decoded, table_a)):
            if any((start - (result.first_beat + 1) * BEAT_BITS) % ROW_ALIGN_BITS for start in result.row_starts):
                failures.append(f"{label} frame {index}: a row starts off a 32-bit boundary")
            blocks_b = without_row_padding(bits_b, result)
            start_a = (first_beat_a + 1) * BEAT_BITS
            if not np.array_equal(blocks_b, bits_a[start_a : start_a + len(blocks_b)]):
                failures.append(f"{label} frame {index}: without its row padding the stream differs from revision A's")
            first_beat_a += beats_a
    return failures


def check_rice_k_counts(case_set, revisions):
    frames, table, _ = read_case("edge", case_set)
    columns = CASE_SETS[case_set].width
    frame_number = table[0][0]
    failures = []
    for revision in revisions:
        for rice_k_count in RICE_K_COUNTS:
            beats = encode_frame(frames[0], frame_number, rice_k_count, revision).beats.tolist()
            label = f"{columns}-wide edge at RICE_K_COUNT = {rice_k_count}, revision {revision}"
            failures += decode_and_compare(
                label, beats, [(frame_number, len(beats), frames[0])], rice_k_count, revision, columns
            )[0]
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of every case's stream before decoding")
    arguments = parser.parse_args()

    try:
        failures = check_examples()
        print(f"worked examples: {'FAIL' if failures else 'pass'}")
        unseen = []
        for case_set in CASE_SETS:
            for name in CASE_SETS[case_set].names:
                case_failures = check_case(name, case_set, arguments.corrupt)
                print(f"{name}, {CASE_SETS[case_set].label}: {'FAIL' if case_failures else 'pass'}")
                failures += case_failures
                if arguments.corrupt and not case_failures:
                    unseen.append(f"{name}, {CASE_SETS[case_set].label}")
        rice_failures = check_rice_k_counts("A", REVISIONS)
        print(f"edge at RICE_K_COUNT = 6 to 12, both revisions: {'FAIL' if rice_failures else 'pass'}")
        failures += rice_failures
        rice_failures = check_rice_k_counts("wide", ("B",))
        print(f"wide edge at RICE_K_COUNT = 6 to 12: {'FAIL' if rice_failures else 'pass'}")
        failures += rice_failures
    except Exception:
        traceback.print_exc()
        print("SELFTEST ERROR")
        return BROKEN

    if unseen:
        for label in unseen:
            print(f"{label}: the flipped bit went unseen")
        print("SELFTEST ERROR")
        return BROKEN

    for failure in failures:
        print(failure)
    print("SELFTEST FAIL" if failures else "SELFTEST PASS")
    return MISMATCH if failures else 0


if __name__ == "__main__":
    sys.exit(main())
