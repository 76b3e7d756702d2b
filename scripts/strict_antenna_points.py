#!/usr/bin/env python3
"""Gates that the stricter antenna deck marks (scripts/strict_antenna.sh), one line each: the cell the
marker lies in, the gate's centre in that cell's coordinates (um) and its highest cumulative ratio.
A gate that several metal rules mark is one line. Input for scripts/strict_antenna_trace.tcl.
Fails on a report that can't be read, a marker without a polygon or ratio, or one whose polygon does not
parse. Usage: strict_antenna_points.py REPORT.lyrdb > points.txt"""
import re
import sys
import xml.etree.ElementTree as ET

if len(sys.argv) != 2:
    sys.exit(__doc__)
try:
    items = ET.parse(sys.argv[1]).getroot().find("items")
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
