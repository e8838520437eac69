#!/usr/bin/env python3
"""Write one mutant of the wide derivative's RTL for a formal job, as tests/formal/mutate.py does for A to C."""

import argparse
import pathlib
import sys

from mutate import MUTANTS

# Survivors and bench-caught mutants of the derivative's own draw. Each is the RTL with these exact edits, and the
# line is that of the patched copy. Mutants of revisions A to C whose text the derivative keeps come from mutate.py.
WIDE_MUTANTS = {
    # lane_predict.sv:77, lookup_read is never reset (survivor)
    "predict_lookup_read": ("rtl/lane_predict.sv", "lane_predict", [
        ("      lookup_read <= 1'b0;\n", ""),
        ("      lookup_read <= pair_read;\n", ""),
        ("  // position pipeline, one copy per lane\n",
         "  always_ff @(posedge clk) begin\n    lookup_read <= pair_read;\n  end\n\n"
         "  // position pipeline, one copy per lane\n"),
    ]),
    # merge_prefetch.sv:83, descriptor_room stuck at 1 (caught by test=edge)
    "prefetch_descriptor_room": ("rtl/merge_prefetch.sv", "merge_prefetch", [
        ("assign descriptor_room      = descriptors_reserved < 2'd2;",
         "assign descriptor_room      = 1'b1;"),
    ]),
    # pix_input.sv:128, active_after_start stuck at 0 in 'beat & active_after_start' (caught by test=reset_both)
    "input_beat_in_frame": ("rtl/pix_input.sv", "pix_input", [
        ("beat_in_frame = beat & active_after_start;", "beat_in_frame = beat & 1'b0;"),
    ]),
    # lane_encode.sv:218, bit 14 of 'block_mask | shift_value[i]' stuck at 1 (caught by test=reset_both)
    "encode_block_mask": ("rtl/lane_encode.sv", "lane_encode", [
        ("block_mask = block_mask | shift_value[i];", "block_mask = (block_mask | shift_value[i]) | 16'h4000;"),
    ]),
    # lane_cost.sv:85, mapped_valid stuck at 1 as the load condition of plane_mask (caught by test=stalls)
    "cost_plane_mask": ("rtl/lane_cost.sv", "lane_cost", [
        ("    if (mapped_valid) begin\n      plane_mask <= block_mask;\n    end\n",
         "    plane_mask <= block_mask;\n"),
    ]),
    # merge_funnel.sv:181, intake_valid is never reset (not caught, and changes no port)
    "funnel_intake_valid": ("rtl/merge_funnel.sv", "merge_funnel", [
        ("      intake_valid <= 1'b0;\n", ""),
        ("      intake_valid <= upcoming_valid & ~frame_end_next;\n", ""),
        ("  // The window moves only on a beat or an intake.",
         "  always_ff @(posedge clk) begin\n    intake_valid <= upcoming_valid & ~frame_end_next;\n  end\n\n"
         "  // The window moves only on a beat or an intake."),
    ]),
}


def main():
    mutants = {**MUTANTS, **WIDE_MUTANTS}
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(mutants))
    parser.add_argument("output")
    parser.add_argument("--root", type=pathlib.Path, required=True, help="the derivative's patched copy")
    parser.add_argument("--same-name", action="store_true",
                        help="keep the module's name, for a job that holds the mutant in place of the RTL")
    args = parser.parse_args()

    path, module, edits = mutants[args.name]
    source = args.root / path
    text = source.read_text()
    if not args.same_name:
        edits = [(f"module {module} ", f"module {module}_mutant ")] + edits
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"wide_mutate.py: {args.name}: {count} matches in {source} for {old!r}")
        text = text.replace(old, new)

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(f"// {args.name}: {source} with one mutation, written by tests/formal/wide_mutate.py\n" + text)


if __name__ == "__main__":
    main()
