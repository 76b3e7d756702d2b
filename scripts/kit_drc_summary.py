"""Markers of KLayout DRC reports, by rule: the count, the rule's text and the first places.

Usage: python3 scripts/kit_drc_summary.py TOPCELL REPORT.lyrdb...
Exit 0 with no marker, 1 with any, 2 for a report that is missing, unreadable or on another top cell.
"""
import re
import sys
from xml.etree import ElementTree


def read(path, top):
    root = ElementTree.parse(path).getroot()
    if root.findtext("top-cell") != top or root.find("items") is None:
        raise ValueError(f"{path} is no report on {top}")
    texts = {entry.findtext("name"): " ".join((entry.findtext("description") or "").split())
             for entry in root.iterfind(".//categories/category")}
    found = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        values = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, point)) for point in re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", values)]
        if not points:
            raise ValueError(f"{path}: a {rule} marker without a shape")
        xs, ys = zip(*points)
        cell = (item.findtext("cell") or top).split(":")[0]
        found.setdefault(rule, (texts.get(rule, rule), []))[1].append(
            f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f}) in {cell}")
    return len(texts), found


def main():
    top, reports = sys.argv[1], sys.argv[2:]
    if not reports:
        sys.exit("usage: kit_drc_summary.py TOPCELL REPORT.lyrdb...")
    markers = 0
    for path in reports:
        try:
            rules, found = read(path, top)
        except (OSError, ElementTree.ParseError, ValueError) as error:
            print(f"KIT_DRC ERROR {error}")
            sys.exit(2)
        count = sum(len(places) for _, places in found.values())
        markers += count
        print(f"KIT_DRC {path.rsplit('/', 1)[-1]}: {rules} rules, {count} markers")
        for rule, (text, places) in sorted(found.items()):
            print(f"KIT_DRC {top}:rule/{rule}: {len(places)} of '{text[:140]}' at {', '.join(places[:3])}")
    print(f"KIT_DRC {'FAIL' if markers else 'PASS'} {markers} markers")
    sys.exit(1 if markers else 0)


if __name__ == "__main__":
    main()
