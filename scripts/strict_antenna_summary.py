#!/usr/bin/env python3
"""Summary of the stricter antenna deck's report (scripts/strict_antenna.sh): markers per rule, distinct
gates, the highest cumulative ratio, and the gates with a diode. Ant.b markers up to a ratio of 220 (limit
200) may stand, as sign-off's closing notes for the kit allow; a higher ratio or a marker of any other rule
fails, and so does a report that can't be read.
Usage: strict_antenna_summary.py REPORT.lyrdb [--allow RATIO]"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--allow", type=float, default=220.0)
args = parser.parse_args()

try:
    root = ET.parse(args.report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"STRICT_ANTENNA ERROR report not read: {error}")
    sys.exit(1)
items = root.find("items")
categories = root.find("categories")
if items is None or categories is None:
    print("STRICT_ANTENNA ERROR report has no items or categories section")
    sys.exit(1)

value_re = re.compile(r"^\[#(\w+)\] float: (\S+)$")
rules = {}
gates = {}
errors = 0
for item in items:
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or ""
    polygon = None
    ratio = None
    diode = None
    for value in item.find("values"):
        text = value.text or ""
        if text.startswith("polygon:"):
            polygon = text
            continue
        match = value_re.match(text)
        if not match:
            print(f"STRICT_ANTENNA ERROR unparsed value in {category}: {text}")
            errors += 1
            continue
        name, number = match.group(1), float(match.group(2))
        if name.startswith("sum_"):
            ratio = max(ratio or 0.0, number)
        elif name == "has_diode":
            diode = number > 0
    if not category or polygon is None:
        print(f"STRICT_ANTENNA ERROR item without rule or shape in {cell}")
        errors += 1
        continue
    rule = rules.setdefault(category, {"markers": 0, "max": 0.0})
    rule["markers"] += 1
    if ratio is not None:
        rule["max"] = max(rule["max"], ratio)
    gate = gates.setdefault((cell, polygon), {"ratio": 0.0, "diode": False, "rules": set()})
    gate["rules"].add(category)
    gate["ratio"] = max(gate["ratio"], ratio or 0.0)
    gate["diode"] = gate["diode"] or bool(diode)

failed = errors > 0
for category in sorted(rules):
    rule = rules[category]
    over = category.startswith("Ant.b") and rule["max"] > args.allow
    other = not category.startswith("Ant.b")
    if over or other:
        failed = True
    print(f"STRICT_ANTENNA rule {category}: {rule['markers']} markers, highest ratio {rule['max']:.1f}"
          + (" OVER" if over else "") + (" (not allowed)" if other else ""))
by_cell = {}
for (cell, _), gate in gates.items():
    by_cell[cell] = by_cell.get(cell, 0) + 1
highest = max((gate["ratio"] for gate in gates.values()), default=0.0)
with_diode = sum(1 for gate in gates.values() if gate["diode"])
print(f"STRICT_ANTENNA gates {len(gates)} ({', '.join(f'{c} {n}' for c, n in sorted(by_cell.items())) or 'none'}), "
      f"highest ratio {highest:.1f}, {with_diode} with a diode")
print(f"STRICT_ANTENNA {'FAIL' if failed else 'PASS'} (Ant.b allowed up to {args.allow:g}, other rules none)")
sys.exit(1 if failed else 0)
