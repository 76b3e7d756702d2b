# Activ and GatPoly fill for the chip GDS, outside every placed cell and inside the seal ring
import sys
import time

import klayout.db as db

start = time.time()

if isinstance(globals().get("input"), str):
    input_file, output_file = input, output
else:
    input_file, output_file = sys.argv[1], sys.argv[2]

threads = int(globals().get("threads", 4))

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


activ_fill = layout.layer(1, 22)
gatpoly_fill = layout.layer(5, 22)

# Front-end fill rules (SG13G2 layout rules, Activ:Filler and GatPoly:Filler)
activ_size = 3.4
activ_pitch = 5.0
gatpoly_length = 5.0
gatpoly_width = 1.4
gatpoly_pitch_x = 10.0
gatpoly_pitch_y = 2.5
# GatPoly:Filler ends 0.25 um beyond the Activ:Filler that it crosses, over the 0.18 um end cap (GFil.j)
gatpoly_end_cap = 0.25

# The largest front-end fill spacing to cell content is 1.5 um (Activ:Filler to the PWell:block edge).
# Cell outlines are grown by it, so no cell shape needs to be looked at.
cell_margin = 1.5

# Activ next to the seal ring must keep 4.9 um from its metal; the fill keeps the same distance.
seal_margin = 4.9

# Fill cells, the main one on a 10 x 5 um footprint and a 5 x 5 um one for the narrow leftovers
activ_inset = (activ_pitch - activ_size) / 2
gatpoly_inset_y = (gatpoly_pitch_y - gatpoly_width) / 2


def make_fill_cell(name, columns, gatpoly_left, gatpoly_right):
    cell = layout.create_cell(name)
    for column in range(columns):
        left = column * activ_pitch + activ_inset
        cell.shapes(activ_fill).insert(
            db.Box(um(left), um(activ_inset), um(left + activ_size), um(activ_inset + activ_size)))
    for row in range(2):
        bottom = row * gatpoly_pitch_y + gatpoly_inset_y
        cell.shapes(gatpoly_fill).insert(
            db.Box(um(gatpoly_left), um(bottom), um(gatpoly_right), um(bottom + gatpoly_width)))
    return cell, db.Box(0, 0, um(columns * activ_pitch), um(activ_pitch))


gatpoly_inset_x = (gatpoly_pitch_x - gatpoly_length) / 2
main_cell, main_footprint = make_fill_cell(
    "almere_fill_feol", 2, gatpoly_inset_x, gatpoly_inset_x + gatpoly_length)
small_cell, small_footprint = make_fill_cell(
    "almere_fill_feol_small", 1, activ_inset - gatpoly_end_cap, activ_inset + activ_size + gatpoly_end_cap)

# Metal and via layers, in every purpose, never block front-end fill
back_end = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
front_end_layers = [index for index in layout.layer_indexes()
                    if layout.get_info(index).layer not in back_end
                    and index not in (activ_fill, gatpoly_fill)]
edge_seal = layout.find_layer(39, 0)


def has_front_end(cell):
    return any(not cell.bbox(index).empty() for index in front_end_layers)


# Seal ring and the die area inside it
seal = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if edge_seal is not None and not cell.bbox(edge_seal).empty():
        for index in layout.layer_indexes():
            # The seal ring cell also carries the die boundary (EdgeSeal, boundary purpose).
            if layout.get_info(index).datatype == 0:
                seal.insert(db.RecursiveShapeIterator(layout, cell, index), instance.cplx_trans)
inside = db.Region(top.begin_shapes_rec(edge_seal)).merged().holes() if edge_seal is not None else db.Region()
if inside.is_empty():
    sys.exit("error: no seal ring (EdgeSeal) found in %s" % input_file)
inside -= seal.sized(um(seal_margin))

# Keep-out of placed cells
blocked = db.Region()
blocking_cells = {}
blocked_count = 0
for instance in top.each_inst():
    cell = instance.cell
    if edge_seal is not None and not cell.bbox(edge_seal).empty():
        continue
    if cell.cell_index() not in blocking_cells:
        blocking_cells[cell.cell_index()] = has_front_end(cell)
    if blocking_cells[cell.cell_index()]:
        blocked.insert(instance.bbox())
        blocked_count += 1
for index in front_end_layers:
    if layout.get_info(index).datatype == 0:
        blocked.insert(top.shapes(index))
for layer, datatype in ((1, 23), (5, 23)):
    nofill = layout.find_layer(layer, datatype)
    if nofill is not None:
        blocked.insert(top.begin_shapes_rec(nofill))
blocked = blocked.merged().sized(um(cell_margin))

fillable = inside - blocked
print("fill: %d blocking instances, fillable area %.0f um2" % (blocked_count, fillable.area() * dbu * dbu))

# Fill in tiles
# The tile size is a multiple of the main footprint and every tile uses the die origin, so the main
# pattern stays on one grid and no footprint is lost at a tile border. The leftovers take the small
# cell at the origin that fits most of them.
tile = um(200.0)
die = top.bbox()
for x in range(die.left, die.right, tile):
    for y in range(die.bottom, die.top, tile):
        part = fillable & db.Region(db.Box(x, y, x + tile, y + tile))
        if part.is_empty():
            continue
        leftover = db.Region()
        top.fill_region(part, main_cell.cell_index(), main_footprint, db.Point(0, 0), leftover, db.Vector())
        if not leftover.is_empty():
            top.fill_region(leftover, small_cell.cell_index(), small_footprint, None)

placed = {main_cell.cell_index(): 0, small_cell.cell_index(): 0}
for instance in top.each_inst():
    if instance.cell_index in placed:
        placed[instance.cell_index] += instance.size()
main_count, small_count = placed[main_cell.cell_index()], placed[small_cell.cell_index()]
print("fill: %d main and %d small fill cells, %d Activ and %d GatPoly shapes added in %.0f s" % (
    main_count, small_count, 2 * main_count + small_count, 2 * (main_count + small_count), time.time() - start))

layout.write(output_file)
print("fill: written %s" % output_file)


# Density by 200 um tile, for information
sys.path.insert(0, "scripts")
from density_windows import report  # noqa: E402

report(layout, "Activ", [(1, 0), (1, 20), (1, 22)], threads)
report(layout, "GatPoly", [(5, 0), (5, 22)], threads)
print("fill: done in %.0f s" % (time.time() - start))
