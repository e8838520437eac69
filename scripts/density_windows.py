# Window densities of the final GDS over the L outline only; run with KLayout's Python
#
# The kit's window rules (AFil.g2, AFil.g3, MxFil.h, MxFil.k) step 800 um windows over the
# layout's bounding box and count the notch of the L as empty area. This check takes the same
# windows, clips each to the outline on prBoundary, and judges the density inside it.

import argparse
import sys

import klayout.db as db

WINDOW = 800.0
STEP = 400.0

# name, layers (number, datatype), least and most density per window
RULES = [
    ("Activ", [(1, 0), (1, 22)], 0.25, 0.65),
    ("Metal1", [(8, 0), (8, 2), (8, 22)], 0.25, 0.75),
    ("Metal2", [(10, 0), (10, 2), (10, 22)], 0.25, 0.75),
    ("Metal3", [(30, 0), (30, 2), (30, 22)], 0.25, 0.75),
    ("Metal4", [(50, 0), (50, 2), (50, 22)], 0.25, 0.75),
    ("Metal5", [(67, 0), (67, 2), (67, 22)], 0.25, 0.75),
]
BOUNDARY = (189, 0)


def starts(low, high):
    # Windows every 400 um from the low edge, and one more that ends on the high edge
    values = []
    position = low
    while position + WINDOW <= high + 1e-6:
        values.append(position)
        position += STEP
    if not values or values[-1] + WINDOW < high - 1e-6:
        values.append(max(low, high - WINDOW))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--outline", choices=["boundary", "bbox"], default="boundary",
                        help="bbox judges the whole bounding box, as the kit's deck does")
    parser.add_argument("--layers", nargs="+", help="judge these layers only")
    args = parser.parse_args()
    rules = [rule for rule in RULES if not args.layers or rule[0] in args.layers]
    if not rules:
        print(f"DENSITY FAIL no rule for layers {args.layers}")
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"DENSITY FAIL cannot read {args.gds}: {error}")
        return 1
    top = layout.top_cell()
    um = 1.0 / layout.dbu

    def region(pairs):
        shapes = db.Region()
        for number, datatype in pairs:
            index = layout.find_layer(number, datatype)
            if index is not None:
                shapes.insert(top.begin_shapes_rec(index))
        shapes.merge()
        return shapes

    outline = region([BOUNDARY])
    if outline.is_empty():
        print("DENSITY FAIL no outline on prBoundary")
        return 1
    if args.outline == "bbox":
        outline = db.Region(outline.bbox())
    box = outline.bbox()
    xs = starts(box.left / um, box.right / um)
    ys = starts(box.bottom / um, box.top / um)

    failed = 0
    for name, pairs, least, most in rules:
        shapes = region(pairs)
        if shapes.is_empty():
            print(f"FAIL {name:7s} no shapes")
            failed += 1
            continue
        worst_low = (2.0, None)
        worst_high = (-1.0, None)
        misses = []
        for x in xs:
            for y in ys:
                window = db.Region(db.Box(int(x * um), int(y * um), int((x + WINDOW) * um), int((y + WINDOW) * um)))
                inside = window & outline
                area = inside.area()
                if area == 0:
                    continue
                density = (shapes & inside).area() / area
                if density < worst_low[0]:
                    worst_low = (density, (x, y))
                if density > worst_high[0]:
                    worst_high = (density, (x, y))
                if density < least or density > most:
                    misses.append(f"{100 * density:.1f}% at ({x:.0f}, {y:.0f})")
        verdict = "PASS" if not misses else "FAIL"
        failed += bool(misses)
        print(f"{verdict} {name:7s} {len(xs) * len(ys)} windows, least {100 * worst_low[0]:.1f}% at "
              f"({worst_low[1][0]:.0f}, {worst_low[1][1]:.0f}), most {100 * worst_high[0]:.1f}%, "
              f"allowed {100 * least:.0f}% to {100 * most:.0f}%" + (f"; misses: {', '.join(misses)}" if misses else ""))
    print(f"DENSITY {len(rules) - failed} passed, {failed} failed ({args.outline})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
