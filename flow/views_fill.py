# Activ, Metal2 and Metal3 fill of the hand-off GDS, written in place
import sys

import klayout.db as db

FILL_DATATYPE = 22
ACTIV = 1
SLIT_FILL_METALS = (10, 30)

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
dbu = layout.dbu
die = db.Region(top.bbox())


def micron(value):
    return int(round(value / dbu))


def layer_indexes(pairs):
    return [index for index in (layout.find_layer(*pair) for pair in pairs) if index is not None]


# Cells and macros
# The DEF reader makes every routing via a cell of its own, so only cells with
# device layers or a cell outline (189/4) count. The top cell carries the die
# outline on 189/4 too, so its own shapes are taken from the device layers only.
device_layers = layer_indexes(((1, 0), (5, 0), (6, 0), (26, 0), (31, 0), (32, 0)))
outline_layers = device_layers + layer_indexes(((189, 0), (189, 4)))
outlined = {}
outlines = db.Region()
macros = db.Region()
macro_cells = set()
for instance in top.each_inst():
    cell = instance.cell_index
    if cell not in outlined:
        outlined[cell] = any(not layout.cell(cell).bbox_per_layer(index).empty() for index in outline_layers)
    if outlined[cell]:
        outlines.insert(instance.bbox())
        if not layout.cell(cell).name.startswith("sg13g2_"):
            macros.insert(instance.bbox())
            macro_cells.add(cell)
for index in device_layers:
    outlines.insert(top.shapes(index))
outlines.merge()
macros.merge()

# Activ squares outside the cells
# They keep the kit's Activ:filler space to Cont and GatPoly (AFil.c, 1.1 um)
# from every outline and from the die edge, so nothing that the chip abuts can
# come closer. Each free polygon gets its own grid from its lower left corner,
# because one grid for the die wastes most of the strips beside the rows.
activ_space = 1.2
area = die.sized(-micron(1.1)) - outlines.sized(micron(1.1))
activ = db.Region()
for size in (5.0, 3.0, 2.0, 1.2):
    side = micron(size)
    pitch = micron(size + activ_space)
    placed = db.Region()
    for polygon in area.each():
        box = polygon.bbox()
        grid = db.Region()
        for x in range(box.left, box.right - side + 1, pitch):
            for y in range(box.bottom, box.top - side + 1, pitch):
                grid.insert(db.Box(x, y, x + side, y + side))
        placed += grid.inside(db.Region(polygon))
    activ += placed
    area -= placed.sized(micron(activ_space))
print(f"Activ fill: {activ.count()} squares, {activ.area() * dbu * dbu:.1f} um2")
top.shapes(layout.layer(ACTIV, FILL_DATATYPE)).insert(activ)

# Metal2 and Metal3 between the routes
# density_fill places only whole rectangles from a fixed list, and on these two
# layers the via pads leave gaps that such rectangles miss (Metal2 stayed at 34%).
# The free area is cut instead by 0.6 um slits every 5.6 um, so no piece is
# wider than the kit's 5 um (MFil.a2). Pieces under 4 um2, and pieces with a
# neck under 1 um or a notch under 0.6 um where they meet at a corner, are
# dropped. Pieces keep 0.45 um from the layer's own shapes (MFil.c is 0.42 um),
# 0.6 um from any other fill and 1 um from the macros.
slit = micron(0.6)
period = micron(5.6)
box = top.bbox()
slits = db.Region()
for x in range(box.left + period - slit, box.right, period):
    slits.insert(db.Box(x, box.bottom, x + slit, box.top))
for y in range(box.bottom + period - slit, box.top, period):
    slits.insert(db.Box(box.left, y, box.right, y + slit))
for metal in SLIT_FILL_METALS:
    drawn = db.Region()
    for datatype in (0, 2):
        drawn_shapes = top.begin_shapes_rec(layout.layer(metal, datatype))
        drawn_shapes.unselect_cells(list(macro_cells))
        drawn.insert(drawn_shapes)
    fill_index = layout.layer(metal, FILL_DATATYPE)
    fill = db.Region(top.begin_shapes_rec(fill_index))
    free = die - drawn.sized(micron(0.45)) - fill.sized(micron(0.6)) - macros.sized(micron(1.0))
    pieces = (free - slits).sized(-micron(0.5)).sized(micron(0.5))
    pieces = pieces.with_area(micron(2.0) * micron(2.0), None, False)
    necks = pieces.width_check(micron(1.0)).polygons() + pieces.space_check(micron(0.6)).polygons()
    pieces = pieces.not_interacting(necks)
    print(f"GDS layer {metal} fill: {pieces.count()} pieces, {pieces.area() * dbu * dbu:.1f} um2")
    top.shapes(fill_index).insert(pieces)

if activ.is_empty():
    print("error: no Activ fill placed")
    sys.exit(1)
layout.write(path)
