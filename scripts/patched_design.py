"""Design files for patched copies of the RTL.

design FILE FOLDER [--plusargs ...] [--period NS]: the design file of revision A with every file that FOLDER holds a
copy of taken from there, the given bench runs added, and clk_pix's period and target replaced if given.
copy FILE FOLDER: copies the RTL files of a design file into FOLDER/rtl and writes FOLDER/halite_fcmp.json for them.
"""
import argparse
import json
import os
import shutil


def patched(output, folder, plusargs, period):
    design = json.load(open("designs/halite_fcmp.json"))

    def moved(path):
        copy = os.path.join(folder, path)
        return copy if os.path.exists(copy) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] += plusargs
    if period is not None:
        pixel_clock = design["clocks"][0]
        if pixel_clock["port"] != "clk_pix":
            raise SystemExit(f"the first clock of designs/halite_fcmp.json is {pixel_clock['port']}, not clk_pix")
        pixel_clock["period_ns"] = pixel_clock["target_ns"] = period
    json.dump(design, open(output, "w"), indent=2)


def copied(source, folder):
    design = json.load(open(source))
    os.makedirs(os.path.join(folder, "rtl"), exist_ok=True)
    for path in design["files"]:
        shutil.copy(path, os.path.join(folder, "rtl"))
    design["files"] = [os.path.join(folder, "rtl", os.path.basename(path)) for path in design["files"]]
    json.dump(design, open(os.path.join(folder, "halite_fcmp.json"), "w"), indent=2)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
design_command = commands.add_parser("design")
design_command.add_argument("output")
design_command.add_argument("folder")
design_command.add_argument("--plusargs", nargs="*", default=[])
design_command.add_argument("--period", type=float)
copy_command = commands.add_parser("copy")
copy_command.add_argument("source")
copy_command.add_argument("folder")
arguments = parser.parse_args()
if arguments.command == "design":
    patched(arguments.output, arguments.folder, arguments.plusargs, arguments.period)
else:
    copied(arguments.source, arguments.folder)
