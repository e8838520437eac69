#!/usr/bin/env python3
"""Routing-layer markers of the kit's DRC deck on a GDS, and the nets whose routed wires lie at them.

The repair after routing (flow/eco.tcl, ECO_METAL_CHECK) runs this on a GDS streamed from its own database: the
kit's deck, through its run_drc.py, checks the tables of Metal1 to Metal5 and their vias, and every marker is
matched against the routed segments and vias of the DEF that the GDS was streamed from. Output, one line a marker:

    marker RULE X Y NET...

and a last line "markers N". The stage then routes the named nets again. A deck that does not run, a table without
its report, an unparsed marker or a marker on a rule of another layer stops the script with status 2. This is a
repair step of the flow; the design's DRC sign-off stays with the installed sign-off command.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

TABLES = ["metal1", "metaln", "via1", "vian"]
# A net counts at a marker when one of its shapes on the marker's layers comes this close (um)
REACH = 0.3


def fail(message):
    print(f"metal_markers: ERROR {message}")
    sys.exit(2)


def run_deck(gds, top, run_dir, jobs):
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.isfile(deck):
        fail(f"the kit's DRC runner {deck} is missing")
    command = [sys.executable, deck, f"--path={gds}", f"--topcell={top}", f"--run_dir={run_dir}", f"--mp={jobs}"]
    command += [f"--table={table}" for table in TABLES]
    with open(os.path.join(run_dir, "deck.log"), "w") as log:
        # The runner returns non-zero when it finds violations, so its status decides nothing; every table's
        # report must be there instead
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    # Each table writes a log that ends on its completion, and the runner merges the tables' reports into one
    stem = os.path.splitext(os.path.basename(gds))[0]
    for table in TABLES:
        path = os.path.join(run_dir, f"{stem}_{top}_{table}.log")
        text = open(path).read() if os.path.isfile(path) else ""
        if f"KLayout DRC run for tables '{table}' completed" not in text:
            fail(f"table {table} did not complete ({path}); see {run_dir}/deck.log")
    path = os.path.join(run_dir, f"{stem}_{top}_full.lyrdb")
    if not os.path.isfile(path):
        fail(f"no merged report {path}; see {run_dir}/deck.log")
    return [path]


def markers(reports):
    found = []
    number = r"(-?\d+(?:\.\d+)?)"
    for path in reports:
        try:
            root = ET.parse(path).getroot()
        except ET.ParseError as error:
            fail(f"{path}: {error}")
        items = root.find("items")
        if items is None:
            fail(f"{path}: no items section")
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip("'")
            values = [value.text or "" for value in item.iter("value")]
            points = [float(v) for value in values for v in re.findall(number, value)]
            if not rule or len(points) < 2 or len(points) % 2:
                fail(f"{path}: unparsed marker {rule!r} {values!r}")
            xs, ys = points[0::2], points[1::2]
            found.append((rule, min(xs), min(ys), max(xs), max(ys)))
    return found


def rule_layers(rule):
    match = re.match(r"(M|V)(\d)\.", rule)
    if not match:
        fail(f"marker on rule {rule}, which is not one of Metal1 to Metal5 or their vias")
    level = int(match.group(2))
    if match.group(1) == "M":
        return {f"Metal{level}"}
    return {f"Metal{level}", f"Metal{level + 1}"}


def routed_shapes(def_file):
    """Per net, (layer, x0, y0, x1, y1) boxes in um of its routed segments and of its vias' two metal layers."""
    with open(def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not units or not start or not end:
        fail(f"{def_file}: no units or no NETS section")
    dbu = float(units.group(1))
    shapes = {}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)")
    for statement in text[start.end():end.start()].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        boxes = shapes.setdefault(net, [])
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            x = y = None
            for match in point.finditer(part[part.index(layer) + len(layer):]):
                if match.group(3) is not None:
                    word = match.group(3)
                    if word.startswith("+"):
                        break
                    # a via by name: it joins this layer and the next
                    via = re.match(r"Via(\d)", word)
                    if via and x is not None:
                        level = int(via.group(1))
                        for metal in (f"Metal{level}", f"Metal{level + 1}"):
                            boxes.append((metal, x, y, x, y))
                    continue
                new_x = x if match.group(1) == "*" else float(match.group(1)) / dbu
                new_y = y if match.group(2) == "*" else float(match.group(2)) / dbu
                if x is not None:
                    boxes.append((layer, min(x, new_x), min(y, new_y), max(x, new_x), max(y, new_y)))
                else:
                    boxes.append((layer, new_x, new_y, new_x, new_y))
                x, y = new_x, new_y
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.run_dir, exist_ok=True)
    found = markers(run_deck(args.gds, args.top, args.run_dir, args.jobs))
    shapes = routed_shapes(args.def_file) if found else {}
    for rule, x0, y0, x1, y1 in found:
        layers = rule_layers(rule)
        nets = sorted(net for net, boxes in shapes.items() if any(
            layer in layers and bx0 <= x1 + REACH and bx1 >= x0 - REACH and by0 <= y1 + REACH and by1 >= y0 - REACH
            for layer, bx0, by0, bx1, by1 in boxes))
        print(f"marker {rule} {(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f} {' '.join(nets)}")
    print(f"markers {len(found)}")


if __name__ == "__main__":
    main()
