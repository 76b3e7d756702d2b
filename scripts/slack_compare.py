#!/usr/bin/env python3
"""Worst slack of each check, mode and corner from two sign-off reports (report.json of 'signoff run'),
side by side, as an RST list-table for a run record. Fails on a report that can't be read, one without a
'slack' check, an item whose text does not start with a slack in ns, or an item that only one report has.
Usage: slack_compare.py BEFORE/report.json AFTER/report.json [--labels 'BEFORE' 'AFTER']"""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--labels", nargs=2, default=["before", "after"])
args = parser.parse_args()

slack_re = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least (-?[0-9.]+)\), (.*)$")


def read(path):
    try:
        with open(path) as handle:
            items = json.load(handle)["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"SLACK_COMPARE ERROR {path}: no slack check read ({error})")
    table = {}
    for item in items:
        match = slack_re.match(item.get("text", ""))
        if not match:
            sys.exit(f"SLACK_COMPARE ERROR {path}: unparsed item {item.get('name')}: {item.get('text')}")
        table[item["name"]] = (float(match.group(1)), item["status"], match.group(3))
    if not table:
        sys.exit(f"SLACK_COMPARE ERROR {path}: the slack check has no item")
    return table


before = read(args.before)
after = read(args.after)
if set(before) != set(after):
    only = sorted(set(before) ^ set(after))
    sys.exit(f"SLACK_COMPARE ERROR items in one report only: {', '.join(only)}")


def order(name):
    check, mode, corner = name.split("/")
    return (mode, ["slow", "typ", "fast"].index(corner.split("_")[0]), check)


print(".. list-table::")
print("   :header-rows: 1")
print()
for cells in (["check", "mode", "corner", f"{args.labels[0]} (ns)", f"{args.labels[1]} (ns)", "change (ns)",
               f"{args.labels[1]}: worst path"],):
    print(f"   * - {cells[0]}")
    for cell in cells[1:]:
        print(f"     - {cell}")
for name in sorted(before, key=order):
    check, mode, corner = name.split("/")
    b, a = before[name], after[name]
    path = a[2].replace("`", "'")
    print(f"   * - {check}")
    for cell in (mode, corner, f"{b[0]:+.3f} ({b[1]})", f"{a[0]:+.3f} ({a[1]})", f"{a[0] - b[0]:+.3f}",
                 f"``{path}``"):
        print(f"     - {cell}")
