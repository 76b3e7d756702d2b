# Metal1 to Metal5 fill in the gaps that the kit's square fill leaves, for the partition and the chip
#   klayout -b -r scripts/fill_metal.py -rd input=IN.gds -rd output=OUT.gds [-rd margin=UM] [-rd threads=N]
import sys
import time

import klayout.db as db

sys.path.insert(0, "scripts")
from density_windows import report  # noqa: E402

start = time.time()
input_file = globals().get("input")
output_file = globals().get("output")
if not isinstance(input_file, str) or not isinstance(output_file, str):
    sys.exit("error: give -rd input=GDS -rd output=GDS")
threads = int(globals().get("threads", 4))

# Kit fill rules (SG13G2 layout rules, Metal(n):Filler): width at least 1.0 um, at most 5.0 um, 0.42 um
# to metal of the same layer and to other fill, 1.0 um to TRANS. Our squares keep 0.6 um to each other
# and 0.42 um to metal, grown with square corners so that no corner comes closer.
fill_to_metal = 0.42
fill_to_fill = 0.6
fill_to_trans = 1.0
fill_width = 1.0
pitch = 5.0

# Squares of 4.4 um fill up to 77% of the free area. Metal5 carries the grid straps and runs alone over
# the SRAMs, so its squares are smaller to keep windows well under the 75% density limit.
squares = {"Metal1": 4.4, "Metal2": 4.4, "Metal3": 4.4, "Metal4": 4.4, "Metal5": 3.2}

# The partition's fill stays this far inside its outline, so that the chip's wires at its pins never
# meet it.
margin = float(globals().get("margin", 1.0))

metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


# Flat copies, since shapes that refer into the layout break once the fill is written into it
def layer_region(layer, datatype):
    region = db.Region()
    index = layout.find_layer(layer, datatype)
    if index is not None:
        region.insert(top.begin_shapes_rec(index))
    return region


# Area to fill: inside the seal ring if there is one, else inside the outline
edge_seal = layer_region(39, 0)
if edge_seal.is_empty():
    inside = db.Region(die).sized(-um(margin))
else:
    inside = edge_seal.merged().holes().sized(-um(4.9))


# Macros and pads keep their own metal: SRAMs below Metal5, pads on every layer
def macro_boxes(prefixes):
    boxes = db.Region()
    for instance in db.RecursiveInstanceIterator(layout, top):
        cell = instance.inst_cell()
        if any(cell.name.startswith(prefix) for prefix in prefixes):
            boxes.insert(instance.trans() * instance.inst_trans() * cell.bbox())
    return boxes.merged()


srams = macro_boxes(["RM_IHPSG13_"])
pads = macro_boxes(["sg13g2_IOPad", "bondpad", "sg13g2_Filler", "sg13g2_Corner"])
trans = layer_region(26, 0).sized(um(fill_to_trans), 3)
no_metal_fill = layer_region(160, 0)
print("fill: %d SRAM and %d pad areas" % (srams.count(), pads.count()))


# One grid of squares over the die, on the die's origin, so that tiles of a whole number of pitches
# cut no square
def square_grid(square):
    grid = db.Region()
    columns = int(die.width() * dbu / pitch) + 1
    rows = int(die.height() * dbu / pitch) + 1
    for column in range(columns):
        for row in range(rows):
            x = die.left + um(column * pitch)
            y = die.bottom + um(row * pitch)
            grid.insert(db.Box(x, y, x + um(square), y + um(square)))
    return grid

# Lowest 800 um windows before and after, for information
for name, layer in metals.items():
    report(layout, "%s before" % name, [(layer, 0), (layer, 22)], threads)

tile = 20 * pitch
# Openings keep every edge upright (square corners), and a last check drops any square left with a
# part narrower than the width rule or a notch under the space rule.
half_width = um(fill_width / 2 + 0.05)

added = {}
for name, layer in metals.items():
    metal = layer_region(layer, 0) + layer_region(layer, 2)
    old_fill = layer_region(layer, 22)
    blocked = layer_region(layer, 23) + layer_region(layer, 24) + no_metal_fill + trans + pads
    if name != "Metal5":
        blocked += srams
    target = layout.layer(layer, 22)

    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(2.0, 2.0)
    processor.frame = die.to_dtype(dbu)
    processor.input("metal", metal)
    processor.input("old_fill", old_fill)
    processor.input("blocked", blocked)
    processor.input("inside", inside)
    grid = square_grid(squares[name])
    processor.input("grid", grid)
    fill = db.Region()
    processor.output("fill", fill)
    processor.var("to_metal", um(fill_to_metal))
    processor.var("to_fill", um(fill_to_fill))
    processor.var("half", half_width)
    processor.var("width", um(fill_width))
    processor.var("space", um(fill_to_metal))
    processor.queue("""
        var free = (inside & _tile) - metal.sized(to_metal, 3) - old_fill.sized(to_fill, 3) - blocked;
        var open = free.sized(-half, 3).sized(half, 3);
        var cut = ((open & grid).sized(-half, 3).sized(half, 3) & _tile).merged;
        var narrow = cut.width_check(width).polygons(1);
        var close = cut.space_check(space).polygons(1);
        _output(fill, cut - cut.interacting(narrow + close));
    """)
    processor.execute("fill %s" % name)
    top.shapes(target).insert(fill)
    added[name] = fill.area() * dbu * dbu
    print("fill: %s, %.0f um2 added in %.0f s" % (name, added[name], time.time() - start))

layout.write(output_file)
print("fill: written %s" % output_file)


for name, layer in metals.items():
    report(layout, "%s after" % name, [(layer, 0), (layer, 22)], threads)
print("fill: done in %.0f s" % (time.time() - start))
