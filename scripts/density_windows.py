# Lowest density window of a layer set, from 200 um tile areas, on the kit deck's half-window step
import klayout.db as db

TILE = 200.0


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile_box, area, dbu_value, clip):
        self.areas[(ix, iy)] = area


def tile_areas(layout, layers, threads):
    top = layout.top_cell()
    die = top.bbox()
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.frame = die.to_dtype(layout.dbu)
    names = []
    for number, (layer, datatype) in enumerate(layers):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input("l%d" % number, top.begin_shapes_rec(index))
            names.append("l%d" % number)
    receiver = TileAreas()
    processor.output("areas", receiver)
    union = " + ".join(names) if names else "Region.new"
    processor.queue("_output(areas, to_f(((%s) & _tile).area))" % union)
    processor.execute("density")
    return receiver.areas


def report(layout, name, layers, threads, window=800.0):
    die = layout.top_cell().bbox()
    tile = int(round(TILE / layout.dbu))
    areas = tile_areas(layout, layers, threads)
    columns = max(ix for ix, _ in areas) + 1
    rows = max(iy for _, iy in areas) + 1
    span = int(window / TILE)
    total = sum(areas.values()) / die.area()
    starts_x = sorted(set(list(range(0, columns - span + 1, span // 2)) + [max(columns - span, 0)]))
    starts_y = sorted(set(list(range(0, rows - span + 1, span // 2)) + [max(rows - span, 0)]))
    lowest = None
    highest = None
    for sx in starts_x:
        for sy in starts_y:
            box = db.Box(die.left + sx * tile, die.bottom + sy * tile,
                         min(die.left + (sx + span) * tile, die.right), min(die.bottom + (sy + span) * tile, die.top))
            ratio = sum(areas.get((ix, iy), 0.0) for ix in range(sx, sx + span)
                        for iy in range(sy, sy + span)) / box.area()
            if lowest is None or ratio < lowest[0]:
                lowest = (ratio, box)
            if highest is None or ratio > highest[0]:
                highest = (ratio, box)
    print("density %s: global %.1f %%, %.0f um windows from %.1f %% at %s to %.1f %% at %s" % (
        name, 100 * total, window, 100 * lowest[0], lowest[1].to_dtype(layout.dbu),
        100 * highest[0], highest[1].to_dtype(layout.dbu)))
    return lowest[0]
