#!/usr/bin/env python3
"""Drop-in check of a later revision's Liberty views against revision A's"""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--names", nargs=2, default=["A", "C"])
    parser.add_argument("--reference-arrivals")
    parser.add_argument("--candidate-arrivals")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--design", default="halite_fcmp")
    parser.add_argument("--output", required=True)
    parser.add_argument("--new-ports", nargs="*", default=[])
    options = parser.parse_args()
    folders = {"reference": options.reference, "candidate": options.candidate}
    names = dict(zip(folders, options.names))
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
    for side, folder in folders.items():
        for corner in CORNERS:
            path = os.path.join(folder, f"{options.design}_{corner}.lib")
            try:
                view = read_view(path, options.design, load)
            except (OSError, UnicodeDecodeError, Unparsed) as error:
                item(False, f"view/{names[side]}/{corner}", f"{path}: {error}")
                continue
            views[side, corner] = view
            item(True, f"view/{names[side]}/{corner}",
                 f"{path}: {view.library}, {len(view.pins)} pins, {view.groups} timing groups")

    # Mean arrivals
    arrivals = {}
    given = {"reference": options.reference_arrivals, "candidate": options.candidate_arrivals}
    for side, folder in folders.items():
        try:
            path = given[side] or arrivals_path(folder, options.design)
            arrivals[side] = read_arrivals(path)
            item(True, f"arrivals/{names[side]}", f"{path}: {len(arrivals[side])} figures")
        except (OSError, Unparsed) as error:
            item(False, f"arrivals/{names[side]}", str(error))

    # Insertion delay
    # The mean register arrival is what the port budgets count from and what the chip advances the
    # clock by. The models' clock tree path, min and max on both edges, is what the chip's timer
    # adds to every arc. Each must stay within the window of revision A's.
    rows = []
    for corner in CORNERS:
        reference = views.get(("reference", corner))
        candidate = views.get(("candidate", corner))
        if not reference or not candidate:
            item(False, f"insertion/{corner}", "not compared, a view is missing or unparsed")
            continue
        clocks = sorted(set(reference.clocks) | set(candidate.clocks))
        same = (reference.library, reference.voltage, reference.temperature) == \
            (candidate.library, candidate.voltage, candidate.temperature)
        if not same:
            item(False, f"corner/{corner}", f"{names['reference']} is {reference.library} at {reference.voltage} V, "
                 f"{reference.temperature} C, {names['candidate']} is {candidate.library} at {candidate.voltage} V, "
                 f"{candidate.temperature} C")
        elif sorted(reference.clocks) != sorted(candidate.clocks) or not clocks:
            item(False, f"corner/{corner}", f"clock pins {' '.join(reference.clocks) or 'none'} in "
                 f"{names['reference']}, {' '.join(candidate.clocks) or 'none'} in {names['candidate']}")
        else:
            item(True, f"corner/{corner}", f"{reference.library} at {reference.voltage} V, {reference.temperature} C "
                 f"in both, clock pins {' '.join(clocks)}")
        for clock in clocks:
            figures = []
            for arc in ("tree path min", "tree path max"):
                for edge in ("rise", "fall"):
                    key = (clock, "-", arc, edge)
                    figures.append((f"{arc} {edge}", reference.arcs.get(key), candidate.arcs.get(key)))
            if all(side in arrivals for side in folders):
                figures.insert(0, ("mean arrival", arrivals["reference"].get((clock, corner)),
                                   arrivals["candidate"].get((clock, corner))))
            for figure, first, second in figures:
                rows.append((clock, corner, figure, first, second))
            missing = [figure for figure, first, second in figures if first is None or second is None]
            if len(figures) < 5:
                missing.append("mean arrival")
            worst = max(((abs(second - first), figure, second - first) for figure, first, second in figures
                         if first is not None and second is not None), default=None)
            text = "; ".join(
                f"{figure} {second:.3f} ({names['reference']} {first:.3f})" for figure, first, second in figures
                if first is not None and second is not None and figure in ("mean arrival", "tree path min rise",
                                                                            "tree path max rise"))
            if missing:
                item(False, f"insertion/{corner}/{clock}", f"no {', '.join(missing)}; {text}")
            elif worst[0] > window:
                item(False, f"insertion/{corner}/{clock}", f"{worst[1]} moved {signed(worst[2])} ns, outside "
                     f"{window:.3f}; {text}")
            else:
                item(True, f"insertion/{corner}/{clock}", f"largest move {signed(worst[2])} ns ({worst[1]}), within "
                     f"{window:.3f}; {text}")

    # Port arcs
    arc_rows = {}
    for corner in CORNERS:
        reference = views.get(("reference", corner))
        candidate = views.get(("candidate", corner))
        if not reference or not candidate:
            item(False, f"arcs/{corner}", "not compared, a view is missing or unparsed")
            continue
        changed = [pin for pin in reference.pins
                   if pin in candidate.pins and reference.pins[pin] != candidate.pins[pin]]
        only = {side: sorted(set(view.pins) - set(other.pins))
                for side, view, other in (("reference", reference, candidate), ("candidate", candidate, reference))}
        for key in list(reference.arcs) + [key for key in candidate.arcs if key not in reference.arcs]:
            arc_rows.setdefault(key, {})[corner] = (reference.arcs.get(key), candidate.arcs.get(key))
        lonely = {side: [key for key in view.arcs if key not in other.arcs]
                  for side, view, other in (("reference", reference, candidate), ("candidate", candidate, reference))}
        largest = {}
        for key, first in reference.arcs.items():
            if key in candidate.arcs:
                move = candidate.arcs[key] - first
                if key[2] not in largest or abs(move) > abs(largest[key[2]][0]):
                    largest[key[2]] = (move, key[0])
        summary = ", ".join(f"{arc} {signed(move)} ({pin})" for arc, (move, pin) in largest.items())
        accepted = [key for key in lonely["candidate"] if key[0] in options.new_ports]
        lonely["candidate"] = [key for key in lonely["candidate"] if key[0] not in options.new_ports]
        if accepted:
            ports = sorted({key[0] for key in accepted})
            summary += f"; {len(accepted)} arcs new in {names['candidate']} on {' '.join(ports)}, as listed"
        problems = []
        for side in folders:
            if only[side]:
                problems.append(f"pins only in {names[side]}: {' '.join(only[side][:5])}")
            if lonely[side]:
                shown = "; ".join(f"{pin} {arc} {edge} from {related}" for pin, related, arc, edge in lonely[side][:5])
                problems.append(f"{len(lonely[side])} arcs only in {names[side]}: {shown}")
        if changed:
            problems.append(f"direction changed on {' '.join(changed[:5])}")
        common = len(set(reference.arcs) & set(candidate.arcs))
        if problems:
            item(False, f"arcs/{corner}", f"{common} arcs in both; " + "; ".join(problems))
        else:
            item(True, f"arcs/{corner}", f"{common} arcs in both, on {len(reference.pins)} pins; largest moves: {summary}")

    # Tables
    os.makedirs(options.output, exist_ok=True)
    first_name, second_name = names["reference"], names["candidate"]
    width = max([len(key[0]) for key in arc_rows] + [4]) + 2
    column = max(len(f"{corner} {name}") for corner in CORNERS for name in (first_name, second_name)) + 2

    def cell(value):
        return f"{value:{column}.3f}" if value is not None else f"{'-':>{column}}"

    def difference(pair):
        first, second = pair
        text = signed(second - first) if first is not None and second is not None else "-"
        return f"{text:>{column}}"

    insertion_path = os.path.join(options.output, "dropin_insertion.txt")
    arcs_path = os.path.join(options.output, "dropin_arcs.txt")
    try:
        with open(insertion_path, "w") as handle:
            handle.write(f"Insertion delay (ns) of {second_name} ({options.candidate}) beside {first_name} "
                         f"({options.reference}), window {window:.3f} ns\n")
            handle.write(f"{'clock':<9}{'corner':<7}{'figure':<20}{first_name:>{column}}{second_name:>{column}}"
                         f"{'move':>{column}}\n")
            for clock, corner, figure, first, second in rows:
                handle.write(f"{clock:<9}{corner:<7}{figure:<20}{cell(first)}{cell(second)}"
                             f"{difference((first, second))}\n")

        with open(arcs_path, "w") as handle:
            handle.write(f"Liberty arcs (ns) of {second_name} ({options.candidate}) beside {first_name} "
                         f"({options.reference})\n")
            handle.write(f"Clock-to-output and output slew at {load_ff:g} fF on the port plus the pin's own capacitance, "
                         f"setup, hold and clock tree path as scalars, so no input slew enters.\n")
            header = f"{'port':<{width}}{'clock':<9}{'arc':<17}{'edge':<6}"
            for corner in CORNERS:
                header += f"{corner + ' ' + first_name:>{column}}{corner + ' ' + second_name:>{column}}{'move':>{column}}"
            handle.write(header + "\n")
            for (pin, related, arc, edge), by_corner in arc_rows.items():
                line = f"{pin:<{width}}{related:<9}{arc:<17}{edge:<6}"
                for corner in CORNERS:
                    pair = by_corner.get(corner, (None, None))
                    line += f"{cell(pair[0])}{cell(pair[1])}{difference(pair)}"
                handle.write(line + "\n")
        item(bool(arc_rows), "table", f"{arcs_path} with {len(arc_rows)} arcs, {insertion_path} with "
             f"{len(rows)} figures")
    except OSError as error:
        item(False, "table", str(error))

    verdict = "PASS" if outcome["failed"] == 0 else "FAIL"
    print(f"HANDOFF-DROPIN {verdict} {options.candidate} against {options.reference}: "
          f"{outcome['passed']} passed, {outcome['failed']} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
