#!/usr/bin/env python3
"""Write copies of the formal jobs that read revision C's RTL and mutants in place of revision A's or B's."""

import argparse
import pathlib
import re
import sys

FORMAL = pathlib.Path(__file__).resolve().parent

RTL_FOLDERS = ("../../rtl/", "../../build/revb/rtl/")
MUTANT_FOLDERS = ("../../build/formal/mutants/", "../../build/revb/formal/mutants/")


def fail(message):
    sys.exit(f"revc_formal.py: {message}")


def sections(text):
    """Split a job into its sections, in order, each as a list of lines."""
    result = []
    for line in text.splitlines():
        header = re.fullmatch(r"\[(\w+)\]", line.strip())
        if header:
            result.append((header.group(1), []))
        elif result:
            result[-1][1].append(line)
        elif line.strip():
            fail(f"text before the first section: {line!r}")
    return result


def scan_modules(rtl):
    """Modules of the RTL that have a scan_en input."""
    names = set()
    for path in rtl.glob("*.sv"):
        for match in re.finditer(r"^module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", path.read_text(), re.S | re.M):
            if re.search(r"\binput\s+logic\s+scan_en\b", match.group(2)):
                names.add(match.group(1))
    return names


def tie_scan_enable(text, modules, name):
    """Connect scan_en to 0 on every instance of those modules, or their mutants, that leaves it out."""
    lines = text.splitlines(keepends=True)
    result = []
    tied = 0
    index = 0
    while index < len(lines):
        header = re.match(r"\s*(\w+)\s+(?:#\s*\(.*\)\s+)?\w+\s*\(\s*$", lines[index])
        if not header or header.group(1).removesuffix("_mutant") not in modules:
            result.append(lines[index])
            index += 1
            continue
        end = index
        while not re.match(r"\s*\);", lines[end]):
            end += 1
            if end == len(lines):
                fail(f"{name}: no end of the instance at line {index + 1}")
        block = lines[index:end + 1]
        if not any(re.match(r"\s*\.scan_en\b", line) for line in block):
            reset = [i for i, line in enumerate(block) if re.match(r"\s*\.rst_n\b", line)]
            if len(reset) != 1:
                fail(f"{name}: no single .rst_n connection in the instance at line {index + 1}")
            connection = re.match(r"(\s*)(\.rst_n\s*)\(", block[reset[0]])
            port = ".scan_en".ljust(len(connection.group(2)))
            if not port.endswith(" ") and connection.group(2).endswith(" "):
                port += " "
            block.insert(reset[0] + 1, f"{connection.group(1)}{port}(1'b0),\n")
            tied += 1
        result.extend(block)
        index = end + 1
    return "".join(result), tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="revision C's rtl/")
    parser.add_argument("--mutants", type=pathlib.Path, required=True, help="folder of the mutants of C's RTL")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("jobs", type=pathlib.Path, nargs="+")
    args = parser.parse_args()

    rtl = args.rtl.absolute()
    mutants = args.mutants.absolute()
    if not (rtl / "clock_gate.sv").is_file():
        fail(f"{rtl} holds no clock_gate.sv")
    modules = scan_modules(rtl)
    if not modules:
        fail(f"no module of {rtl} has a scan_en input")
    out = args.out.absolute()
    (out / "miters").mkdir(parents=True, exist_ok=True)

    for job in args.jobs:
        notes = []
        parts = sections(job.read_text())

        # sources
        files = dict(parts)["files"]
        entries = []
        gated = False
        for line in files:
            if not line.strip():
                continue
            task, rest = re.fullmatch(r"(?:(\w+):\s*)?(.*)", line.strip()).groups()
            words = rest.split()
            if len(words) not in (1, 2):
                fail(f"{job.name}: unparsed file line {line!r}")
            source = words[-1]
            target = words[0] if len(words) == 2 else pathlib.PurePosixPath(source).name
            folder = next((f for f in RTL_FOLDERS if source.startswith(f)), None)
            if folder:
                path = rtl / source[len(folder):]
                if not path.is_file():
                    fail(f"{job.name}: {path} is missing")
                gated |= bool(re.search(r"^\s*clock_gate\s+\w+\s*\(", path.read_text(), re.M))
            elif any(source.startswith(f) for f in MUTANT_FOLDERS):
                path = mutants / pathlib.PurePosixPath(source).name
            elif "/" not in source and (FORMAL / source).is_file():
                path = FORMAL / source
                if path.suffix == ".sv":
                    text, tied = tie_scan_enable(path.read_text(), modules, source)
                    if tied:
                        path = out / "miters" / source
                        path.write_text(text)
                        notes.append(f"scan_en tied to 0 on {tied} instances of {source}")
            else:
                fail(f"{job.name}: no revision C source for {source}")
            entries.append((task, target, path))

        # The gates that revision C adds need the gate model and declocking in jobs that had no gate
        script = dict(parts)["script"]
        targets = {target for _, target, _ in entries}
        if gated and "clock_gate.sv" not in targets:
            read = [i for i, line in enumerate(script) if line.startswith("read_slang ")]
            if len(read) != 1:
                fail(f"{job.name}: no single read_slang line")
            words = script[read[0]].split()
            top = words.index("--top") + 2
            added = [name for name in ("models.sv", "clock_gate.sv") if name not in targets]
            for name in added:
                position = words.index("models.sv") + 1 if "models.sv" in words else top
                words.insert(position, name)
            script[read[0]] = " ".join(words)
            if "models.sv" in added:
                entries.append((None, "models.sv", FORMAL / "models.sv"))
            entries.append((None, "clock_gate.sv", rtl / "clock_gate.sv"))
            notes.append(f"reads {' and '.join(added)}")
        if gated and "formalff -declockgate" not in script:
            places = [i for i in range(len(script) - 1) if script[i] == "flatten" and script[i + 1] == "opt_clean"]
            if len(places) != 1:
                fail(f"{job.name}: no single flatten and opt_clean to declock after")
            script[places[0] + 2:places[0] + 2] = ["formalff -declockgate", "opt_clean"]
            notes.append("declocks its gates")

        # formalff -declockgate leaves a memory on a gated clock with its gate's latch, and the proof then writes it
        # in every clock. Memories are mapped to flops first, and a latch that is left stops the job.
        places = [i for i in range(len(script) - 1)
                  if script[i] == "formalff -declockgate" and script[i + 1] == "opt_clean"]
        if len(places) > 1:
            fail(f"{job.name}: more than one formalff -declockgate")
        if places and "memory_map" not in script:
            script[places[0]:places[0] + 2] = ["memory_map", "formalff -declockgate", "opt_clean",
                                               "select -assert-none t:$*latch* t:$_DLATCH*"]

        files[:] = [f"{task + ': ' if task else ''}{target} {path}" for task, target, path in entries]
        text = "\n\n".join(f"[{name}]\n" + "\n".join(body).strip("\n") for name, body in parts)
        (out / job.name).write_text(f"# {job.name} on revision C's RTL, written by tests/formal/revc_formal.py\n\n{text}\n")
        print(f"revc_formal.py: {job.name}" + (f", {', '.join(notes)}" if notes else ""))


if __name__ == "__main__":
    main()
