#!/usr/bin/env python3
"""Drop-in check of a later revision's Liberty views against revision A's, or a listing of them beside A's and C's"""

import argparse
import bisect
import os
import re
import sys
import tomllib

CORNERS = ("slow", "typ", "fast")

# Timing groups that the check reads, with the name that the tables give them
ARC_TYPES = {
    "setup_rising": "setup",
    "setup_falling": "setup falling",
    "hold_rising": "hold",
    "hold_falling": "hold falling",
    "recovery_rising": "recovery",
    "removal_rising": "removal",
    "rising_edge": "clock to output",
    "falling_edge": "clock to output falling",
    "combinational": "combinational",
    "min_clock_tree_path": "tree path min",
    "max_clock_tree_path": "tree path max",
}
TABLES = {
    "cell_rise": ("delay", "rise"),
    "cell_fall": ("delay", "fall"),
    "rise_transition": ("slew", "rise"),
    "fall_transition": ("slew", "fall"),
    "rise_constraint": ("constraint", "rise"),
    "fall_constraint": ("constraint", "fall"),
}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense"}


class Unparsed(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []


# Liberty reader
# A simple attribute may end at the line end without its semicolon, as write_timing_model leaves
# the cell's area, so line ends are kept as tokens.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group()
        tokens.append((token, line))
        line += token.count("\n")
    return tokens


def parse_liberty(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("", 0)

    def take(expected=None):
        nonlocal position
        token, line = peek()
        if position >= len(tokens):
            raise Unparsed("the file ends inside a group")
        if expected is not None and token != expected:
            raise Unparsed(f"line {line}: expected '{expected}', found '{token}'")
        position += 1
        return token, line

    def skip_newlines():
        while peek()[0] == "\n":
            take()

    def body(group):
        nonlocal position
        while True:
            skip_newlines()
            token, line = peek()
            if token == "}" or position >= len(tokens):
                return
            if token == ";":
                take()
                continue
            name, line = take()
            if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                raise Unparsed(f"line {line}: unexpected '{name}'")
            if peek()[0] == ":":
                take()
                words = []
                while peek()[0] not in (";", "\n", "}", ""):
                    words.append(take()[0])
                if not words:
                    raise Unparsed(f"line {line}: attribute {name} without a value")
                group.attributes[name] = " ".join(words).strip('"')
                continue
            take("(")
            args = []
            while peek()[0] != ")":
                token, _ = take()
                if token in ("\n", ","):
                    continue
                if token in ("{", "}", ";", ""):
                    raise Unparsed(f"line {line}: unclosed arguments of {name}")
                args.append(token.strip('"'))
            take(")")
            following = position
            skip_newlines()
            if peek()[0] == "{":
                take()
                child = Group(name, args, line)
                body(child)
                if position >= len(tokens):
                    raise Unparsed(f"the file ends inside {name}({', '.join(args)}) of line {line}")
                take("}")
                group.groups.append(child)
            else:
                position = following
                group.complex.setdefault(name, []).append(args)

    top = Group("file", [], 0)
    body(top)
    skip_newlines()
    if position < len(tokens):
        raise Unparsed(f"line {peek()[1]}: unmatched '{peek()[0]}'")
    if len(top.groups) != 1 or top.groups[0].kind != "library" or top.attributes or top.complex:
        raise Unparsed("the file does not hold exactly one library group")
    return top.groups[0]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"{where}: '{text}' is not a number") from None


def numbers(args, where):
    return [number(value, where) for arg in args for value in arg.split(",") if value.strip()]


# Table value at the port load
# The views have scalar constraints and output tables on the load alone, because they were written
# without driving cells. A table on a slew is refused rather than read at a guessed slew. The load
# includes the output pin's own capacitance from the model, because the chip's timer adds it.
def table_value(table, templates, load, where):
    values = table.complex.get("values")
    if not values or len(values) != 1:
        raise Unparsed(f"{where}: {table.kind} without one values line")
    values = numbers(values[0], where)
    template = table.args[0] if table.args else ""
    if template == "scalar":
        if len(values) != 1:
            raise Unparsed(f"{where}: scalar {table.kind} with {len(values)} values")
        return values[0]
    if template not in templates:
        raise Unparsed(f"{where}: {table.kind} on unknown template '{template}'")
    variables, template_index = templates[template]
    if variables != ["total_output_net_capacitance"]:
        raise Unparsed(f"{where}: {table.kind} on {', '.join(variables)}, only a load table is read")
    index = numbers(table.complex["index_1"][0], where) if "index_1" in table.complex else template_index
    if len(index) != len(values) or len(index) < 2 or index != sorted(index):
        raise Unparsed(f"{where}: {table.kind} index and values do not match")
    if not index[0] <= load <= index[-1]:
        raise Unparsed(f"{where}: load {load} pF outside the table's {index[0]} to {index[-1]} pF")
    right = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    left = right - 1
    share = (load - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


class View:
    def __init__(self, path):
        self.path = path
        self.pins = {}
        self.arcs = {}
        self.clocks = []
        self.groups = 0


def read_view(path, design, load):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unparsed("missing or empty")
    library = parse_liberty(path)
    view = View(path)
    view.library = library.args[0] if library.args else ""
    view.voltage = library.attributes.get("nom_voltage", "?")
    view.temperature = library.attributes.get("nom_temperature", "?")
    if library.attributes.get("time_unit") != "1ns":
        raise Unparsed(f"time unit {library.attributes.get('time_unit')}, not 1ns")
    if library.complex.get("capacitive_load_unit") != [["1", "pF"]]:
        raise Unparsed(f"load unit {library.complex.get('capacitive_load_unit')}, not 1 pF")

    templates = {}
    cells = []
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = [group.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                         if key in group.attributes]
            index = numbers(group.complex["index_1"][0], f"template {group.args}") if "index_1" in group.complex else []
            templates[group.args[0]] = (variables, index)
        elif group.kind == "cell":
            cells.append(group)
        elif group.kind != "type":
            raise Unparsed(f"line {group.line}: unparsed group {group.kind}({', '.join(group.args)})")
    if [cell.args for cell in cells] != [[design]]:
        raise Unparsed(f"cells {[cell.args for cell in cells]}, expected exactly {design}")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind != "pin":
                    raise Unparsed(f"line {member.line}: unparsed group {member.kind} in bus {group.args[0]}")
                pins.append(member)
        else:
            raise Unparsed(f"line {group.line}: unparsed group {group.kind}({', '.join(group.args)})")

    for pin in pins:
        name = pin.args[0]
        if name in view.pins:
            raise Unparsed(f"line {pin.line}: pin {name} twice")
        view.pins[name] = pin.attributes.get("direction", "?")
        capacitance = number(pin.attributes.get("capacitance", "none"), f"line {pin.line}, pin {name} capacitance")
        if pin.attributes.get("clock") == "true":
            view.clocks.append(name)
        for timing in pin.groups:
            where = f"line {timing.line}, pin {name}"
            if timing.kind != "timing":
                raise Unparsed(f"{where}: unparsed group {timing.kind}")
            view.groups += 1
            extra = set(timing.attributes) - TIMING_ATTRIBUTES
            if extra or timing.complex:
                raise Unparsed(f"{where}: unparsed timing attributes {sorted(extra | set(timing.complex))}")
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in ARC_TYPES:
                raise Unparsed(f"{where}: unparsed timing type {kind}")
            related = timing.attributes.get("related_pin", "-")
            if not timing.groups:
                raise Unparsed(f"{where}: timing group without tables")
            for table in timing.groups:
                if table.kind not in TABLES:
                    raise Unparsed(f"line {table.line}, pin {name}: unparsed table {table.kind}")
                measure, edge = TABLES[table.kind]
                arc = ARC_TYPES[kind] if measure != "slew" else "output slew"
                key = (name, related, arc, edge)
                if key in view.arcs:
                    raise Unparsed(f"line {table.line}, pin {name}: two {arc} {edge} arcs from {related}")
                view.arcs[key] = table_value(table, templates, load + capacitance, f"line {table.line}, pin {name}")
    return view


# Mean register arrival, as flow/handoff_sdc.tcl writes it beside the stand-alone SDC
def read_arrivals(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unparsed(f"{path} is missing or empty")
    arrivals = {}
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"func (\S+) (slow|typ|fast) mean arrival (-?[0-9.]+) ns", line.strip())
            if not match:
                raise Unparsed(f"{path} line {number_of_line}: '{line.strip()}'")
            arrivals[(match.group(1), match.group(2))] = float(match.group(3))
    return arrivals


# The SDC of the views names the database that it was written on, and the same session wrote the
# mean arrivals into that build's reports.
def arrivals_path(folder, design):
    sdc = os.path.join(folder, f"{design}_func.sdc")
    try:
        with open(sdc) as handle:
            first = handle.readline()
    except OSError:
        raise Unparsed(f"{sdc} is missing, so the mean arrivals cannot be found") from None
    match = re.search(r" on (\S+)/final\.odb\s*$", first)
    if not match:
        raise Unparsed(f"{sdc} does not name its database on its first line")
    return os.path.join(match.group(1), "reports", "handoff_clocks_func.txt")


def port_load(limits):
    with open(limits, "rb") as handle:
        ports = tomllib.load(handle).get("timing", {}).get("port", [])
    loads = {entry["load_ff"] for entry in ports if "load_ff" in entry}
    if len(loads) != 1:
        raise Unparsed(f"{limits} gives port loads {sorted(loads)}, the check takes exactly one")
    return loads.pop()


def signed(value):
    return f"{round(value, 3) + 0.0:+.3f}"


# A window of "none" lists the moves and judges none of them
def window_bound(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--beside", nargs="*", default=[])
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--names", nargs="+", default=["A", "C"])
    parser.add_argument("--reference-arrivals")
    parser.add_argument("--beside-arrivals", nargs="*", default=[])
    parser.add_argument("--candidate-arrivals")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--window", type=window_bound, required=True)
    parser.add_argument("--design", default="halite_fcmp")
    parser.add_argument("--output", required=True)
    parser.add_argument("--new-ports", nargs="*", default=[])
    options = parser.parse_args()
    folders = [options.reference, *options.beside, options.candidate]
    names = options.names
    if len(names) != len(folders) or len(set(names)) != len(names):
        parser.error(f"names {' '.join(names)} for {len(folders)} view sets, one distinct name each")
    if options.beside_arrivals and len(options.beside_arrivals) != len(options.beside):
        parser.error(f"{len(options.beside_arrivals)} arrival files for {len(options.beside)} view sets beside")
    given = [options.reference_arrivals, *(options.beside_arrivals or [None] * len(options.beside)),
             options.candidate_arrivals]
    reference, candidate = names[0], names[-1]
    earlier = names[:-1]
    together = "both" if len(names) == 2 else f"all {len(names)}"
    window = options.window
    outcome = {"passed": 0, "failed": 0}

    def item(ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name} {text}")
        outcome["passed" if ok else "failed"] += 1

    try:
        load_ff = port_load(options.limits)
        item(True, "load", f"{load_ff:g} fF on every port, from {options.limits}")
    except (OSError, Unparsed, tomllib.TOMLDecodeError) as error:
        load_ff = 15.0
        item(False, "load", f"{error}; the tables are read at {load_ff:g} fF")
    load = load_ff / 1000.0

    # Views
    views = {}
    for name, folder in zip(names, folders):
        for corner in CORNERS:
            path = os.path.join(folder, f"{options.design}_{corner}.lib")
            try:
                view = read_view(path, options.design, load)
            except (OSError, UnicodeDecodeError, Unparsed) as error:
                item(False, f"view/{name}/{corner}", f"{path}: {error}")
                continue
            views[name, corner] = view
            item(True, f"view/{name}/{corner}",
                 f"{path}: {view.library}, {len(view.pins)} pins, {view.groups} timing groups")

    # Mean arrivals
    arrivals = {}
    for name, folder, path in zip(names, folders, given):
        try:
            path = path or arrivals_path(folder, options.design)
            arrivals[name] = read_arrivals(path)
            item(True, f"arrivals/{name}", f"{path}: {len(arrivals[name])} figures")
        except (OSError, Unparsed) as error:
            item(False, f"arrivals/{name}", str(error))

    # Insertion delay
    # The mean register arrival is what the port budgets count from and what the chip advances the
    # clock by. The models' clock tree path, min and max on both edges, is what the chip's timer
    # adds to every arc. With a window, each must stay within it of revision A's. Without one, every
    # figure must be there in every view set, and the moves are only listed.
    rows = []
    for corner in CORNERS:
        present = [views.get((name, corner)) for name in names]
        if not all(present):
            item(False, f"insertion/{corner}", "not compared, a view is missing or unparsed")
            continue
        first = present[0]
        clocks = sorted(set().union(*(view.clocks for view in present)))
        if len({(view.library, view.voltage, view.temperature) for view in present}) > 1:
            item(False, f"corner/{corner}", ", ".join(f"{name} is {view.library} at {view.voltage} V, "
                                                       f"{view.temperature} C" for name, view in zip(names, present)))
        elif any(sorted(view.clocks) != sorted(first.clocks) for view in present) or not clocks:
            item(False, f"corner/{corner}", "clock pins " + ", ".join(
                f"{' '.join(view.clocks) or 'none'} in {name}" for name, view in zip(names, present)))
        else:
            item(True, f"corner/{corner}", f"{first.library} at {first.voltage} V, {first.temperature} C "
                 f"in {together}, clock pins {' '.join(clocks)}")
        for clock in clocks:
            figures = []
            for arc in ("tree path min", "tree path max"):
                for edge in ("rise", "fall"):
                    key = (clock, "-", arc, edge)
                    figures.append((f"{arc} {edge}", [view.arcs.get(key) for view in present]))
            if all(name in arrivals for name in names):
                figures.insert(0, ("mean arrival", [arrivals[name].get((clock, corner)) for name in names]))
            for figure, values in figures:
                rows.append((clock, corner, figure, values))
            missing = [f"{figure} in {name}" for figure, values in figures
                       for name, value in zip(names, values) if value is None]
            if len(figures) < 5:
                missing.append("mean arrival")
            complete = [(figure, values) for figure, values in figures if None not in values]
            worst = max(((abs(values[-1] - values[0]), figure, values[-1] - values[0]) for figure, values in complete),
                        default=None)
            quoted = [(figure, values) for figure, values in complete
                     if figure in ("mean arrival", "tree path min rise", "tree path max rise")]
            text = "; ".join(f"{figure} {values[-1]:.3f} ("
                             + ", ".join(f"{name} {value:.3f}" for name, value in zip(earlier, values)) + ")"
                             for figure, values in quoted)
            if missing:
                item(False, f"insertion/{corner}/{clock}", f"no {', '.join(missing)}; {text}")
            elif window is None:
                item(True, f"insertion/{corner}/{clock}", f"listed, largest move {signed(worst[2])} ns ({worst[1]}) "
                     f"from {reference}; {text}")
            elif worst[0] > window:
                item(False, f"insertion/{corner}/{clock}", f"{worst[1]} moved {signed(worst[2])} ns, outside "
                     f"{window:.3f}; {text}")
            else:
                item(True, f"insertion/{corner}/{clock}", f"largest move {signed(worst[2])} ns ({worst[1]}), within "
                     f"{window:.3f}; {text}")

    # Port arcs
    # Every view set must hold every pin and every arc of the others, except that arcs on the new
    # ports may be missing from revision A's.
    arc_rows = {}
    for corner in CORNERS:
        present = [views.get((name, corner)) for name in names]
        if not all(present):
            item(False, f"arcs/{corner}", "not compared, a view is missing or unparsed")
            continue
        first, last = present[0], present[-1]
        keys = list(dict.fromkeys(key for view in present for key in view.arcs))
        for key in keys:
            arc_rows.setdefault(key, {})[corner] = [view.arcs.get(key) for view in present]
        pins = dict.fromkeys(pin for view in present for pin in view.pins)
        changed = [pin for pin in first.pins
                   if any(pin in view.pins and view.pins[pin] != first.pins[pin] for view in present[1:])]
        largest = {}
        for key, value in first.arcs.items():
            if key in last.arcs:
                move = last.arcs[key] - value
                if key[2] not in largest or abs(move) > abs(largest[key[2]][0]):
                    largest[key[2]] = (move, key[0])
        summary = ", ".join(f"{arc} {signed(move)} ({pin})" for arc, (move, pin) in largest.items())
        accepted = [key for key in keys if key not in first.arcs and key[0] in options.new_ports]
        if accepted:
            ports = sorted({key[0] for key in accepted})
            summary += f"; {len(accepted)} arcs new in {' and '.join(names[1:])} on {' '.join(ports)}, as listed"
        problems = []
        for name, view in zip(names, present):
            absent = sorted(pin for pin in pins if pin not in view.pins)
            if absent:
                problems.append(f"pins missing from {name}: {' '.join(absent[:5])}")
            lost = [key for key in keys if key not in view.arcs and not (view is first and key in accepted)]
            if lost:
                shown = "; ".join(f"{pin} {arc} {edge} from {related}" for pin, related, arc, edge in lost[:5])
                problems.append(f"{len(lost)} arcs missing from {name}: {shown}")
        if changed:
            problems.append(f"direction changed on {' '.join(changed[:5])}")
        common = len(set(first.arcs).intersection(*(view.arcs for view in present[1:])))
        against = "" if len(names) == 2 else f" from {reference}"
        if problems:
            item(False, f"arcs/{corner}", f"{common} arcs in {together}; " + "; ".join(problems))
        else:
            item(True, f"arcs/{corner}", f"{common} arcs in {together}, on {len(first.pins)} pins; "
                 f"largest moves{against}: {summary}")

    # Tables
    # The last view set's move from each earlier one
    os.makedirs(options.output, exist_ok=True)
    labels = ["move"] if len(earlier) == 1 else [f"from {name}" for name in earlier]
    width = max([len(key[0]) for key in arc_rows] + [4]) + 2
    column = max([len(f"{corner} {name}") for corner in CORNERS for name in names]
                 + [len(label) for label in labels]) + 2

    def cells(values):
        return "".join(f"{value:{column}.3f}" if value is not None else f"{'-':>{column}}" for value in values)

    def moves(values):
        texts = [signed(values[-1] - value) if value is not None and values[-1] is not None else "-"
                 for value in values[:-1]]
        return "".join(f"{text:>{column}}" for text in texts)

    kind = "dropin" if window is not None else "listing"
    insertion_path = os.path.join(options.output, f"{kind}_insertion.txt")
    arcs_path = os.path.join(options.output, f"{kind}_arcs.txt")
    beside = " and ".join(f"{name} ({folder})" for name, folder in zip(earlier, folders))
    bound = f"window {window:.3f} ns" if window is not None else "listed without a window"
    try:
        with open(insertion_path, "w") as handle:
            handle.write(f"Insertion delay (ns) of {candidate} ({options.candidate}) beside {beside}, {bound}\n")
            handle.write(f"{'clock':<9}{'corner':<7}{'figure':<20}" + "".join(f"{name:>{column}}" for name in names)
                         + "".join(f"{label:>{column}}" for label in labels) + "\n")
            for clock, corner, figure, values in rows:
                handle.write(f"{clock:<9}{corner:<7}{figure:<20}{cells(values)}{moves(values)}\n")

        with open(arcs_path, "w") as handle:
            handle.write(f"Liberty arcs (ns) of {candidate} ({options.candidate}) beside {beside}\n")
            handle.write(f"Clock-to-output and output slew at {load_ff:g} fF on the port plus the pin's own capacitance, "
                         f"setup, hold and clock tree path as scalars, so no input slew enters.\n")
            header = f"{'port':<{width}}{'clock':<9}{'arc':<17}{'edge':<6}"
            for corner in CORNERS:
                header += "".join(f"{corner + ' ' + name:>{column}}" for name in names)
                header += "".join(f"{label:>{column}}" for label in labels)
            handle.write(header + "\n")
            for (pin, related, arc, edge), by_corner in arc_rows.items():
                line = f"{pin:<{width}}{related:<9}{arc:<17}{edge:<6}"
                for corner in CORNERS:
                    values = by_corner.get(corner, [None] * len(names))
                    line += f"{cells(values)}{moves(values)}"
                handle.write(line + "\n")
        item(bool(arc_rows), "table", f"{arcs_path} with {len(arc_rows)} arcs, {insertion_path} with "
             f"{len(rows)} figures")
    except OSError as error:
        item(False, "table", str(error))

    verdict = "PASS" if outcome["failed"] == 0 else "FAIL"
    counts = f"{outcome['passed']} passed, {outcome['failed']} failed"
    if window is None:
        print(f"HANDOFF-LISTING {verdict} {options.candidate} beside {' and '.join(folders[:-1])}: {counts}")
    else:
        print(f"HANDOFF-DROPIN {verdict} {options.candidate} against {options.reference}: {counts}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
