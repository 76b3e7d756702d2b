#!/usr/bin/env python3
"""Gates that the stricter antenna deck marks (scripts/strict_antenna.sh), one line each: the cell the
marker lies in, the gate's centre in that cell's coordinates (um) and its highest cumulative ratio.
A gate that several metal rules mark is one line. Input for scripts/strict_antenna_trace.tcl.
Fails on a report that can't be read, a marker without a polygon or ratio, or one whose polygon does not
parse. Usage: strict_antenna_points.py REPORT.lyrdb > points.txt

With --nets FILE and a --gds CELL=GDS for each marked cell, each gate's net is also traced in that cell's
GDS, from the gate up through the metal stack as the deck connects it, and FILE gets one line per gate:
cell, x, y, the report's ratio, the ratio the trace gives, the first metal layer on which a diffusion of
more than 0.16 um2 joins the net (or none), and points on the net's own routed wires (layer:x:y) by which
the trace script finds the net in the database. A gate whose traced ratio differs from the report's by
more than 0.5, or whose net has no wire of its own in the cell, fails the run."""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

parser = argparse.ArgumentParser(usage=__doc__)
parser.add_argument("report")
parser.add_argument("--gds", action="append", default=[], metavar="CELL=GDS")
parser.add_argument("--nets")
args = parser.parse_args()
try:
    items = ET.parse(args.report).getroot().find("items")
except (OSError, ET.ParseError) as error:
    sys.exit(f"STRICT_ANTENNA_POINTS ERROR report not read: {error}")
if items is None:
    sys.exit("STRICT_ANTENNA_POINTS ERROR report has no items section")

point_re = re.compile(r"^polygon: \(([-0-9.,;]+)\)$")
ratio_re = re.compile(r"^\[#sum_\w+\] float: (\S+)$")
gates = {}
for item in items:
    cell = item.findtext("cell") or ""
    values = [value.text or "" for value in item.find("values")]
    shapes = [point_re.match(text) for text in values if text.startswith("polygon")]
    ratios = [float(m.group(1)) for m in (ratio_re.match(text) for text in values) if m]
    if not cell or len(shapes) != 1 or shapes[0] is None or not ratios:
        sys.exit(f"STRICT_ANTENNA_POINTS ERROR marker in '{cell}' without one readable polygon and a ratio")
    points = [tuple(float(c) for c in pair.split(",")) for pair in shapes[0].group(1).split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    key = (cell, round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3))
    gates[key] = max(gates.get(key, 0.0), max(ratios))
for (cell, x, y), ratio in sorted(gates.items()):
    print(f"{cell} {x} {y} {ratio:.1f}")
print(f"{len(gates)} gates", file=sys.stderr)
if args.nets is None:
    sys.exit(0)

# GDS trace of each gate's net
try:
    import klayout.db as kdb
except ImportError:
    sys.exit("STRICT_ANTENNA_POINTS ERROR the klayout module is needed for --nets")
layouts = dict(entry.split("=", 1) for entry in args.gds if "=" in entry)
stack = [("GatPoly", 5, 0), ("Cont", 6, 0), ("Metal1", 8, 0), ("Via1", 19, 0), ("Metal2", 10, 0),
         ("Via2", 29, 0), ("Metal3", 30, 0), ("Via3", 49, 0), ("Metal4", 50, 0), ("Via4", 66, 0),
         ("Metal5", 67, 0), ("TopVia1", 125, 0), ("TopMetal1", 126, 0), ("TopVia2", 133, 0),
         ("TopMetal2", 134, 0)]
metals = [index for index, (name, _, _) in enumerate(stack) if "Metal" in name]


def trace(layout, top, point, upto):
    connectivity = kdb.NetTracerConnectivity()
    for index in range(0, upto, 2):
        connectivity.connection(*(f"{layer}/{datatype}" for _, layer, datatype in stack[index:index + 3]))
    tracer = kdb.NetTracer()
    tracer.trace_depth = 10000000
    tracer.trace(connectivity, layout, top, point, layout.layer(5, 0))
    regions = {}
    shapes = []
    for element in tracer.each_element():
        polygon = element.shape().polygon
        if polygon is None:
            continue
        polygon = polygon.transformed(element.trans())
        info = layout.get_info(element.layer())
        name = next(n for n, layer, datatype in stack if (layer, datatype) == (info.layer, info.datatype))
        regions.setdefault(name, kdb.Region()).insert(polygon)
        if element.cell_index() == top.cell_index():
            shapes.append((name, polygon))
    return regions, shapes


def near(layout, top, layer, region):
    found = kdb.Region()
    for polygon in region.each():
        found += kdb.Region(top.begin_shapes_rec_touching(layout.layer(*layer), polygon.bbox()))
    return found.merged()


lines = []
traced = {}
for (cell, x, y), ratio in sorted(gates.items()):
    if cell not in layouts:
        sys.exit(f"STRICT_ANTENNA_POINTS ERROR no GDS given for cell {cell}")
    if cell not in traced:
        layout = kdb.Layout()
        try:
            layout.read(layouts[cell])
        except RuntimeError as error:
            sys.exit(f"STRICT_ANTENNA_POINTS ERROR GDS of {cell} not read: {error}")
        top = layout.cell(cell)
        if top is None:
            sys.exit(f"STRICT_ANTENNA_POINTS ERROR {layouts[cell]} has no cell {cell}")
        traced[cell] = (layout, top)
    layout, top = traced[cell]
    scale = layout.dbu * layout.dbu
    start = kdb.Point(round(x / layout.dbu), round(y / layout.dbu))

    # The deck's own sum: at each metal, the metal connected to the gate through that layer counts
    # unless more than 0.16 um2 of diffusion is connected by then.
    total = 0.0
    joined = "none"
    for index in metals:
        regions, shapes = trace(layout, top, start, index)
        poly = regions.get("GatPoly", kdb.Region()).merged()
        if poly.is_empty():
            sys.exit(f"STRICT_ANTENNA_POINTS ERROR no gate poly at {x} {y} in {cell}")
        gate_area = (poly & near(layout, top, (1, 0), poly)).area() * scale
        contacts = regions.get("Cont", kdb.Region())
        activ = near(layout, top, (1, 0), contacts)
        open_activ = activ - near(layout, top, (5, 0), activ)
        select = near(layout, top, (14, 0), activ)
        block = near(layout, top, (7, 21), activ)
        diode = (open_activ - (select + block)) + (open_activ & select)
        diode_area = diode.interacting(contacts).area() * scale
        if gate_area <= 0:
            sys.exit(f"STRICT_ANTENNA_POINTS ERROR no gate area at {x} {y} in {cell}")
        if diode_area > 0.16:
            if joined == "none":
                joined = stack[index][0]
            continue
        total += regions.get(stack[index][0], kdb.Region()).merged().area() * scale / gate_area
    if abs(total - ratio) > 0.5:
        sys.exit(f"STRICT_ANTENNA_POINTS ERROR gate at {x} {y} in {cell}: the GDS gives ratio {total:.1f}, "
                 f"the report {ratio:.1f}")

    probes = []
    for name, polygon in shapes:
        centre = polygon.bbox().center()
        if "Metal" in name and polygon.inside(centre) and len(probes) < 12:
            probes.append(f"{name}:{centre.x * layout.dbu:.3f}:{centre.y * layout.dbu:.3f}")
    if not probes:
        sys.exit(f"STRICT_ANTENNA_POINTS ERROR gate at {x} {y}: its net has no wire of its own in {cell}")
    lines.append(f"{cell} {x} {y} {ratio:.1f} {total:.1f} {joined} {' '.join(probes)}")

with open(args.nets, "w") as out:
    out.write("".join(line + "\n" for line in lines))
print(f"{len(lines)} gates traced in the GDS", file=sys.stderr)
