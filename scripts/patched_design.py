"""Design files for patched copies of the RTL.

design FILE FOLDER [--plusargs ...] [--period NS] [--runs ...] [--data ...] [--seconds S] [--spec FILE]: the design
file of revision A with every file that FOLDER holds a copy of taken from there, the given bench runs added, and
clk_pix's period and target replaced if given. --runs replaces the bench's runs instead of adding to them, --data its
case folders, --seconds its time-out and --spec the specification. --drop leaves RTL files out, and --drop-macro
macros.
copy FILE FOLDER: copies the RTL files of a design file into FOLDER/rtl and writes FOLDER/halite_fcmp.json for them.
"""
import argparse
import json
import os
import shutil


def patched(output, folder, plusargs, period, runs=None, data=None, seconds=None, spec=None, drop=(), drop_macro=()):
    design = json.load(open("designs/halite_fcmp.json"))

    def moved(path):
        copy = os.path.join(folder, path)
        return copy if os.path.exists(copy) else path

    unknown = [path for path in drop if path not in design["files"]] + \
        [name for name in drop_macro if name not in design["macros"]]
    if unknown:
        raise SystemExit(f"not in designs/halite_fcmp.json: {' '.join(unknown)}")
    design["files"] = [moved(path) for path in design["files"] if path not in drop]
    design["macros"] = [name for name in design["macros"] if name not in drop_macro]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if runs is not None:
        design["bench"]["plusargs"] = list(runs)
    design["bench"]["plusargs"] += plusargs
    if data is not None:
        design["bench"]["data"] = list(data)
    if seconds is not None:
        design["bench"]["seconds"] = seconds
    if spec is not None:
        design["spec"] = spec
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
design_command.add_argument("--runs", nargs="*")
design_command.add_argument("--data", nargs="*")
design_command.add_argument("--seconds", type=int)
design_command.add_argument("--spec")
design_command.add_argument("--drop", nargs="*", default=[])
design_command.add_argument("--drop-macro", nargs="*", default=[])
copy_command = commands.add_parser("copy")
copy_command.add_argument("source")
copy_command.add_argument("folder")
arguments = parser.parse_args()
if arguments.command == "design":
    patched(arguments.output, arguments.folder, arguments.plusargs, arguments.period, arguments.runs, arguments.data,
            arguments.seconds, arguments.spec, arguments.drop, arguments.drop_macro)
else:
    copied(arguments.source, arguments.folder)
