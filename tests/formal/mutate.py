#!/usr/bin/env python3
"""Write one mutant of an RTL module, renamed to <module>_mutant, for a formal miter."""

import argparse
import os
import pathlib
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]

# Each mutant is the RTL with these exact edits. The first five are the control survivors of the sign-off mutants
# check, and predict_first_row is a mutant that the bench catches, which the formal target must see fail. The
# lane_fifo entries apply to revision B's patched copy only (--root build/revb).
MUTANTS = {
    # merge_prefetch.sv:87, read_word_valid is never reset
    "prefetch_read_valid": ("rtl/merge_prefetch.sv", "merge_prefetch", [
        ("      read_word_valid         <= 1'b0;\n", ""),
        ("      read_word_valid         <= read_pending;\n", ""),
        ("  // SRAM output register\n",
         "  always_ff @(posedge clk) begin\n    read_word_valid <= read_pending;\n  end\n\n"
         "  // SRAM output register\n"),
    ]),
    # pix_input.sv:128, frame_open is never reset
    "input_frame_open": ("rtl/pix_input.sv", "pix_input", [
        ("      frame_open <= 1'b0;\n", ""),
        ("      frame_open <= start_opens | held_opens;\n", ""),
        ("  // The number of an opened or held start",
         "  always_ff @(posedge clk) begin\n    frame_open <= start_opens | held_opens;\n  end\n\n"
         "  // The number of an opened or held start"),
    ]),
    # lane_encode.sv:145, item_valid is never reset
    "encode_item_valid": ("rtl/lane_encode.sv", "lane_encode", [
        ("      pair_count <= 4'd0;\n      item_valid <= 1'b0;\n", "      pair_count <= 4'd0;\n"),
        ("      if (pair_issue) begin\n        item_valid <= 1'b1;\n      end else if (pair_take) begin\n"
         "        item_valid <= 1'b0;\n      end\n\n", ""),
        ("  // pair at the store head\n",
         "  always_ff @(posedge clk) begin\n    if (pair_issue) begin\n      item_valid <= 1'b1;\n"
         "    end else if (pair_take) begin\n      item_valid <= 1'b0;\n    end\n  end\n\n"
         "  // pair at the store head\n"),
    ]),
    # lane_predict.sv:105, neighbour_valid stuck at 1 as the load condition of upper_left_held
    "predict_upper_left": ("rtl/lane_predict.sv", "lane_predict", [
        ("      left_held <= neighbour_value;\n      upper_left_held <= upper;\n    end\n",
         "      left_held <= neighbour_value;\n    end\n    upper_left_held <= upper;\n"),
    ]),
    # lane_predict.sv:48, 'pixel_row != 8'd0' stuck at 1 in upper_read
    "predict_row0_read": ("rtl/lane_predict.sv", "lane_predict", [
        ("assign upper_read = pixel_valid && (pixel_row != 8'd0);",
         "assign upper_read = pixel_valid && 1'b1;"),
    ]),
    # lane_predict.sv:83, pixel_row[0] inverted in 'pixel_row == 8'd0' (caught by the bench)
    "predict_first_row": ("rtl/lane_predict.sv", "lane_predict", [
        ("lookup_first_row <= pixel_row == 8'd0;",
         "lookup_first_row <= {pixel_row[7:1], ~pixel_row[0]} == 8'd0;"),
    ]),
    # revision B, lane_fifo.sv:52, at_high_level is never reset
    "fifo_at_high_level": ("rtl/lane_fifo.sv", "lane_fifo", [
        ("      at_high_level <= 1'b0;\n", ""),
        ("      at_high_level <= fill == 9'(HIGH_LEVEL);\n", ""),
        ("  assign high_event = at_high_level & (fill == 9'(HIGH_LEVEL + 1));\n",
         "  assign high_event = at_high_level & (fill == 9'(HIGH_LEVEL + 1));\n\n"
         "  always_ff @(posedge clk) begin\n    at_high_level <= fill == 9'(HIGH_LEVEL);\n  end\n"),
    ]),
    # revision B, lane_fifo.sv:70, at_high_level loaded one word early (reachable)
    "fifo_high_level_early": ("rtl/lane_fifo.sv", "lane_fifo", [
        ("at_high_level <= fill == 9'(HIGH_LEVEL);",
         "at_high_level <= fill == 9'(HIGH_LEVEL - 1);"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("output")
    parser.add_argument("--root", type=pathlib.Path, default=REPOSITORY,
                        help="tree that holds rtl/, the repository unless given")
    args = parser.parse_args()

    path, module, edits = MUTANTS[args.name]
    source = args.root.absolute() / path
    if args.root.resolve() != REPOSITORY:
        path = os.path.relpath(source, REPOSITORY)
    text = source.read_text()
    edits = [(f"module {module} ", f"module {module}_mutant ")] + edits
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {args.name}: {count} matches in {path} for {old!r}")
        text = text.replace(old, new)

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(f"// {args.name}: {path} with one mutation, written by tests/formal/mutate.py\n" + text)


if __name__ == "__main__":
    main()
