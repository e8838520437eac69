#!/usr/bin/env python3
"""Nets of a routed DEF with a vertical wire across a horizontal line within an x-range, by layer.

A measurement, not a check: it reads the NETS section's routed segments and names no limit. The floorplan
check's east-crossing item estimates, from pin positions, the nets that need a vertical track where the gap
beside lane 1's FIFO meets the notch's bottom edge; this counts the routed wires there.

    routed_crossing.py final.def Y X0 X1    (um)
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path = sys.argv[1]
    y_cut, x0, x1 = (float(value) for value in sys.argv[2:])
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"routed_crossing: {path} has no UNITS or NETS section")
    dbu = int(units.group(1))
    y_cut, x0, x1 = y_cut * dbu, x0 * dbu, x1 * dbu
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(?:NEW|ROUTED|FIXED|COVER)\s+(\S+)")
    by_layer = {}
    routed = 0
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        layer = None
        previous = None
        for match in token.finditer(statement):
            if match.group(3):
                layer = match.group(3)
                previous = None
                routed += 1
                continue
            x, y = match.group(1), match.group(2)
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if point[0] == previous[0] and point[1] != previous[1]:
                    low, high = sorted((point[1], previous[1]))
                    if low < y_cut < high and x0 <= point[0] <= x1:
                        by_layer.setdefault(layer, set()).add(name)
            previous = point
    if not routed:
        sys.exit(f"routed_crossing: {path} has no routed wires")
    nets = set()
    for layer in sorted(by_layer):
        print(f"{layer} {len(by_layer[layer])}")
        nets |= by_layer[layer]
    print(f"nets {len(nets)}")


if __name__ == "__main__":
    main()
