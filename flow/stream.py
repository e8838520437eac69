# GDS of halite_fcmp from its final DEF, with the L outline and fill; flow/finish.tcl runs it in KLayout

import re
import sys

import pya

# Layers, as in the kit's layer table
ACTIV = (1, 0)
GATPOLY = (5, 0)
PR_BOUNDARY = (189, 0)
FILL_DATATYPE = 22


def die(message):
    print(f"stream: ERROR {message}")
    sys.exit(1)


# Merge
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()

merged = pya.Layout()
merged.read(def_file, options)
top_index = merged.cell(top).cell_index()

# The DEF reader makes an empty cell for every LEF macro; only its vias keep their shapes
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    merged.read(name)

layout = pya.Layout()
layout.dbu = merged.dbu
top_cell = layout.create_cell(top)
top_cell.copy_tree(merged.cell(top))

# Every instantiated cell has its layout
# The kit's SRAM layouts hold some empty bit-cell placeholders, which are allowed.
allowed_empty = re.compile(allow_empty)
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
if missing:
    die(f"{len(missing)} cells without layout, first {missing[:5]}")
orphans = [cell.name for cell in layout.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    die(f"{len(orphans)} cells outside the top cell, first {orphans[:5]}")


def layer(pair):
    return layout.layer(pair[0], pair[1])


def um(value):
    return int(round(float(value) / layout.dbu))


# Outline
# The block is an L. Its outline goes on prBoundary, which the kit's density rules take as the
# chip area, so that the notch left to the frame-timing unit counts neither as our area nor as
# empty area.
points = [float(value) for value in outline.split()]
outline_polygon = pya.Polygon([pya.Point(um(points[i]), um(points[i + 1])) for i in range(0, len(points), 2)])
top_cell.shapes(layer(PR_BOUNDARY)).insert(outline_polygon)
l_region = pya.Region(outline_polygon)

# Keep-outs
# Active and poly fill stay 1.1 um clear of every cell's outline, so they depend on placement
# alone and come out the same on any routing of the same placement. Metal fill keeps 0.42 um from
# the drawn metal and pins of its layer, as the kit's own filler does, and the lower four metals
# stay out of the SRAMs.
cell_outlines = pya.Region()
sram_outlines = pya.Region()
for instance in top_cell.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    cell_outlines.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        sram_outlines.insert(instance.bbox())
cell_outlines.merge()
sram_outlines.merge()
inside = l_region.sized(-um(1.0))


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for pair, box in shapes:
        cell.shapes(layer(pair)).insert(box)
    return cell


def fill(region, cell, pitch_x, pitch_y, origin_y=0.0):
    # The raster starts at the die's corner, so one region always gives the same shapes
    before = top_cell.child_instances()
    top_cell.fill_region(region, cell.cell_index(), cell.bbox(), pya.Vector(um(pitch_x), 0),
                         pya.Vector(0, um(pitch_y)), pya.Point(0, um(origin_y)))
    return top_cell.child_instances() - before


def drawn(number, with_srams):
    shapes = pya.Region()
    for datatype in (0, 2):
        shapes_iterator = top_cell.begin_shapes_rec(layer((number, datatype)))
        if not with_srams:
            shapes_iterator.unselect_cells("RM_IHPSG13*")
        shapes.insert(shapes_iterator)
    return shapes


# Active and poly
# Active squares of 3.4 um on a 5 um pitch first, then 5.0 x 1.4 um poly bars 1.1 um clear of
# them where room is left, as in the kit's own fill.
front_end_region = inside - cell_outlines.sized(um(1.1))
activ_cell = fill_cell("FILL_ACTIV", [((ACTIV[0], FILL_DATATYPE), pya.Box(0, 0, um(3.4), um(3.4)))])
count = fill(front_end_region, activ_cell, 5.0, 5.0)
activ_fill = pya.Region(top_cell.begin_shapes_rec(layer((ACTIV[0], FILL_DATATYPE))))
gatpoly_cell = fill_cell("FILL_GATPOLY", [((GATPOLY[0], FILL_DATATYPE), pya.Box(0, 0, um(5.0), um(1.4)))])
count += fill(front_end_region - activ_fill.sized(um(1.1)), gatpoly_cell, 5.8, 2.2)
print(f"stream: {count} active and poly fill arrays")

# Metals
# Large squares 1 um apart where they fit. Between the routed wires, Metal2 to Metal5 then take
# 1 um wide bars along the layer's routing direction and 1 um squares, 0.42 um apart, placed in
# several passes that each fit their own raster. The kit's fill rules ask at least 1 um of width
# and 0.42 um of space. Run a05 had one raster from the die's corner, 0.6 um bars under that
# width and large squares 1.5 to 2 um apart, and left Metal2 and Metal3 under their 35% minimum.
# In the rows, Metal1 takes 1 x 2 um bars between the rails instead, on the rows' 3.78 um raster
# from the die's origin, since no square fits between rails 3.78 um apart.
metal_fill = {
    "Metal1": (8, 3.5, 3.5, 1.5, 0.42),
    "Metal2": (10, 3.5, 3.5, 1.0, 0.42),
    "Metal3": (30, 4.0, 4.0, 1.0, 0.42),
    "Metal4": (50, 4.0, 4.0, 1.0, 0.42),
    "Metal5": (67, 4.0, 4.0, 1.0, 0.42),
    "TopMetal1": (126, 5.0, 10.0, 3.05, 3.5),
    "TopMetal2": (134, 5.0, 10.0, 3.05, 3.5),
}
small_space = 0.42


def fill_passes(region, cell):
    # Each pass fills what the last left, on a raster fitted to each remaining polygon
    before = top_cell.child_instances()
    box = cell.bbox()
    step_x = box.width() + um(small_space)
    step_y = box.height() + um(small_space)
    top_cell.fill_region_multi(region, cell.cell_index(), box, pya.Vector(step_x, 0), pya.Vector(0, step_y),
                               pya.Vector(um(small_space), um(small_space)), None, pya.Box())
    return top_cell.child_instances() - before


def drop_crowded(number, cell_indexes):
    # The passes of fill_region_multi keep their margin only roughly: on run a06 the kit's deck found
    # 65 to 99 pairs of fill shapes on Metal2 and Metal3 closer than 0.42 um. Every bar or square
    # of such a pair goes.
    fill_shapes = pya.Region(top_cell.begin_shapes_rec(layer((number, FILL_DATATYPE))))
    crowded = fill_shapes.space_check(um(small_space)).polygons()
    doomed = set()
    for polygon in crowded.each():
        for instance in top_cell.each_overlapping_inst(polygon.bbox().enlarged(1, 1)):
            if instance.cell_index in cell_indexes:
                doomed.add(instance)
    for instance in doomed:
        instance.delete()
    return len(doomed)


for name, (number, width, height, distance, space) in metal_fill.items():
    below_srams = name in ("Metal1", "Metal2", "Metal3", "Metal4")
    region = inside - drawn(number, not below_srams).sized(um(space))
    if below_srams:
        region -= sram_outlines.sized(um(space))
    large_cell = fill_cell(f"FILL_{name.upper()}_LARGE", [((number, FILL_DATATYPE), pya.Box(0, 0, um(width), um(height)))])
    placed = fill(region, large_cell, width + distance, height + distance)
    if name.startswith("Metal"):
        remaining = region - pya.Region(top_cell.begin_shapes_rec(layer((number, FILL_DATATYPE)))).sized(um(small_space))
        if name == "Metal1":
            bar_cell = fill_cell("FILL_METAL1_BAR", [((number, FILL_DATATYPE), pya.Box(0, 0, um(1.0), um(2.0)))])
            placed += fill(remaining, bar_cell, 1.6, 3.78, 0.89)
        else:
            upright = name in ("Metal2", "Metal4")
            bar = pya.Box(0, 0, um(1.0), um(3.0)) if upright else pya.Box(0, 0, um(3.0), um(1.0))
            bar_cell = fill_cell(f"FILL_{name.upper()}_BAR", [((number, FILL_DATATYPE), bar)])
            placed += fill_passes(remaining, bar_cell)
            remaining -= pya.Region(top_cell.begin_shapes_rec(layer((number, FILL_DATATYPE)))).sized(um(small_space))
            small_cell = fill_cell(f"FILL_{name.upper()}_SMALL", [((number, FILL_DATATYPE), pya.Box(0, 0, um(1.0), um(1.0)))])
            placed += fill_passes(remaining, small_cell)
            placed -= drop_crowded(number, {bar_cell.cell_index(), small_cell.cell_index()})
    print(f"stream: {name} {placed} fill cells and arrays")

layout.write(out_file)
print(f"stream: wrote {out_file}")
