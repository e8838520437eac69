# Layer XOR of two GDS files of halite_fcmp, below Metal1 or on every layer, run by KLayout in batch mode

import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

started = time.time()
first = globals().get("first", "")
second = globals().get("second", "")
report = globals().get("report", "")
scope = globals().get("scope", "front")
lines = []

# Layers that must hold shapes in both files, so that a GDS without cell layouts, without fill or
# with shifted layer numbers can't pass
EXPECTED = ("Activ.drawing", "Activ.filler", "GatPoly.drawing", "GatPoly.filler", "Cont.drawing",
            "NWell.drawing", "pSD.drawing")


def say(text):
    print(text)
    lines.append(text)


def finish(passed, text):
    say(f"LAYER-XOR {'PASS' if passed else 'FAIL'}: {text}")
    if not report:
        print("LAYER-XOR FAIL: no report file given (-rd report=...)")
        sys.exit(1)
    folder = os.path.dirname(report)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


if scope not in ("front", "all"):
    print(f"LAYER-XOR FAIL: scope '{scope}' is neither front nor all")
    sys.exit(1)
where = "below Metal1" if scope == "front" else "on every layer"
say(f"# Layer XOR {where} of halite_fcmp, written by scripts/layer_xor.py")

# Kit tables
# Names and layer/datatype pairs come from the kit's KLayout layer table. The back end is every
# routing and cut layer of the kit's technology LEF from Metal1 up, with the MIM capacitor, its via
# and the passivation, which the LEF leaves out. Every datatype of those layer numbers is left out.
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
layer_table = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyp")
tech_lef = os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
for path in (layer_table, tech_lef):
    if not os.path.isfile(path):
        finish(False, f"kit file {path} is missing")

names = {}
numbers = {}
for properties in ElementTree.parse(layer_table).getroot().iter("properties"):
    name = (properties.findtext("name") or "").strip()
    match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", properties.findtext("source") or "")
    if not match or "." not in name:
        continue
    pair = (int(match.group(1)), int(match.group(2)))
    names[pair] = name
    numbers.setdefault(name.split(".")[0], pair[0])
if not names:
    finish(False, f"no layer names read from {layer_table}")

with open(tech_lef) as handle:
    stack = re.findall(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+(\w+)", handle.read(), re.MULTILINE)
stack_names = [name for name, kind in stack]
if "Metal1" not in stack_names:
    finish(False, f"no layer Metal1 in {tech_lef}")
back_end = [name for name, kind in stack[stack_names.index("Metal1"):] if kind in ("ROUTING", "CUT")]
back_end += ["MIM", "Vmim", "Passiv"]
unknown = [name for name in back_end if name not in numbers]
if unknown:
    finish(False, f"back-end layers {unknown} are not in {layer_table}")
back_end_numbers = {numbers[name]: name for name in back_end}
missing_expected = [name for name in EXPECTED if name not in names.values()]
if missing_expected:
    finish(False, f"expected layers {missing_expected} are not in {layer_table}")
say(f"kit layer table {layer_table}")
if scope == "front":
    say("left out, Metal1 and up: " + " ".join(f"{name} ({numbers[name]})" for name in back_end))
else:
    back_end_numbers = {}

# Layouts
layouts = []
for label, path in (("first", first), ("second", second)):
    if not path:
        finish(False, f"no {label} GDS given (-rd {label}=...)")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        finish(False, f"{label} GDS {path} is missing or empty")
    layout = pya.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        finish(False, f"{path} has {len(tops)} top cells {tops[:5]}, expected one")
    say(f"{label:6} {path} sha1 {sha1(path)} top cell {tops[0]}, database unit {layout.dbu} um")
    layouts.append(layout)
if layouts[0].top_cell().name != layouts[1].top_cell().name:
    finish(False, "the top cells differ")
if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
    finish(False, "the database units differ")
dbu = layouts[0].dbu

# Layers found
# A layer/datatype that the kit's table doesn't name can't be placed above or below Metal1, so it
# fails the comparison.
found = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not layout.top_cell().bbox_per_layer(index).empty():
            found.add((info.layer, info.datatype))
unparsed = sorted(pair for pair in found if pair not in names)
compared = sorted(pair for pair in found if pair in names and pair[0] not in back_end_numbers)
say(f"{len(found)} layer/datatype pairs hold shapes, {len(compared)} compared, {len(unparsed)} not in the kit's table")


def shapes(layout, pair):
    index = layout.find_layer(pair[0], pair[1])
    if index is None:
        return pya.Region(), []
    top = layout.top_cell()
    texts = sorted((text.string, text.x, text.y) for text in pya.Texts(top.begin_shapes_rec(index)).each())
    return pya.Region(top.begin_shapes_rec(index)), texts


# XOR
say("")
say(f"{'layer':22} {'gds':>7} {'shapes first':>13} {'shapes second':>14} {'texts':>9} {'xor polygons':>13} {'xor area um2':>13}")
differing = []
filled = {}
for pair in compared:
    name = names[pair]
    region_first, texts_first = shapes(layouts[0], pair)
    region_second, texts_second = shapes(layouts[1], pair)
    count_first = region_first.count()
    count_second = region_second.count()
    filled[name] = count_first > 0 and count_second > 0
    difference = region_first ^ region_second
    area = difference.area() * dbu * dbu
    texts = f"{len(texts_first)}" if texts_first == texts_second else f"{len(texts_first)}/{len(texts_second)}"
    say(f"{name:22} {pair[0]:>4}/{pair[1]:<2} {count_first:>13} {count_second:>14} {texts:>9} "
        f"{difference.count():>13} {area:>13.3f}")
    if not difference.is_empty() or count_first != count_second or texts_first != texts_second:
        where = ""
        if not difference.is_empty():
            box = difference.bbox()
            where = (f", within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                     f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
        differing.append(f"DIFF {name} {pair[0]}/{pair[1]}: {difference.count()} polygons, {area:.3f} um2, "
                         f"shapes {count_first} and {count_second}, texts {len(texts_first)} and "
                         f"{len(texts_second)}{where}")
say("")
for pair in unparsed:
    say(f"UNPARSED {pair[0]}/{pair[1]}: not in the kit's layer table")
for line in differing:
    say(line)
empty = [name for name in EXPECTED if not filled.get(name)]
for name in empty:
    say(f"EMPTY {name}: no shapes in {'either file' if name not in filled else 'one file'}")
say(f"took {time.time() - started:.0f} s")

# Verdict
failures = []
if unparsed:
    failures.append(f"{len(unparsed)} layers not in the kit's table")
if empty:
    failures.append(f"{len(empty)} expected layers empty ({' '.join(empty)})")
if differing:
    failures.append(f"{len(differing)} of {len(compared)} layers differ ({' '.join(line.split()[1] for line in differing)})")
if failures:
    finish(False, ", ".join(failures))
if scope == "front":
    finish(True, f"{len(compared)} layers below Metal1 compared, none differs")
finish(True, f"{len(compared)} layers compared, every layer that holds shapes, none differs")
