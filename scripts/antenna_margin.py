#!/usr/bin/env python3
"""Gates within a fraction of their cumulative antenna limit, from check_antennas -verbose.

antenna_margin.py REPORT FRACTION prints "INSTANCE PIN" for each such gate. A cumulative limit of 1000
or more is a diode's and is left out. Exits 2 on a report it cannot read.
"""
import re
import sys

NET = re.compile(r"^Net: (\S+)$")
PIN = re.compile(r"^\s+Pin:\s+(\S+) \((\S+)\)$")
LAYER = re.compile(r"^\s+Layer: (\S+)$")
RATIO = re.compile(r"^\s+Cumulative area ratio:\s+([-\d.]+)$")
REQUIRED = re.compile(r"^\s+Required ratio:\s+([-\d.]+) \((Cumulative area|Gate area|Side area|Cumulative side area)\)\s*$")
OTHER = re.compile(r"^\s+Partial (side )?area ratio:\s+[-\d.]+$")


def main():
    report, fraction = sys.argv[1], float(sys.argv[2])
    near, nets, pin, ratio = [], 0, None, None
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if NET.match(line):
                nets += 1
                pin = None
            elif PIN.match(line):
                pin = PIN.match(line).group(1)
            elif LAYER.match(line) or OTHER.match(line):
                continue
            elif RATIO.match(line):
                ratio = float(RATIO.match(line).group(1))
            elif REQUIRED.match(line):
                required, kind = REQUIRED.match(line).groups()
                required = float(required)
                if kind == "Cumulative area" and 0 < required < 1000 and ratio is not None \
                        and ratio >= fraction * required and pin is not None and pin not in near:
                    near.append(pin)
                ratio = None
            elif line.startswith("[") or line.startswith("Found") or "VIOLATED" in line:
                continue
            else:
                sys.exit(f"antenna_margin: {report}:{number}: unread line: {line}")
    if nets == 0:
        sys.exit(f"antenna_margin: {report}: no net read")
    for name in near:
        instance, pin_name = name.rsplit("/", 1)
        print(instance, pin_name)


if __name__ == "__main__":
    main()
