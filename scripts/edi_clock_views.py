#!/usr/bin/env python3
"""Partition views for the chip's tree and repair stages: edi_clock_views.py EDI_DIR OUT_DIR"""
import re
import sys
from pathlib import Path

# Until the routed partition reports its own latency (ns)
ASSUMED_LATENCY = {"slow": 1.8, "fast": 0.75}

NUMBER = re.compile(r"-?\d+\.\d+(?:[eE][-+]?\d+)?")
SHIFTED = {
    "rising_edge": ("cell_rise", "cell_fall"),
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
}


def latencies(edi_dir):
    report = edi_dir / "reports" / "clock_latency.txt"
    if not report.exists():
        print(f"warning: {report} not found; assumed internal clock latency {ASSUMED_LATENCY}")
        return dict(ASSUMED_LATENCY)
    found = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ASSUMED_LATENCY:
            found[words[0]] = float(words[1])
    missing = set(ASSUMED_LATENCY) - set(found)
    if missing:
        sys.exit(f"{report}: no line for {sorted(missing)}")
    print(f"partition clock latency from {report}: {found}")
    return found


# A view whose fastest clock-to-output arc is shorter than the internal latency was written with an
# ideal clock.
def is_ideal(text, latency):
    fastest = min(float(value) for value in NUMBER.findall(clocked_values(text)))
    return fastest < latency, fastest


def clocked_values(text):
    kept = []
    kind = None
    table = None
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("timing_type"):
            kind = stripped.split(":")[1].strip(" ;")
        elif "(" in stripped and not stripped.startswith(("values(", "index_")):
            table = stripped.split("(")[0]
        elif kind == "rising_edge" and table in SHIFTED[kind] and stripped.startswith("values("):
            kept.append(stripped)
    return "\n".join(kept)


# Views of the placed partition have an ideal clock, so their arcs count from the clk pin as if every flop
# inside were clocked there. Each clocked arc moves by the internal latency: clock-to-output and hold later,
# setup earlier. Views of the routed partition already carry their tree and are copied as they are.
def shift(text, latency):
    out = []
    kind = None
    table = None
    in_values = False
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith("timing()"):
            kind = None
        elif stripped.startswith("timing_type"):
            kind = stripped.split(":")[1].strip(" ;")
        elif kind in SHIFTED and stripped.split("(")[0] in SHIFTED[kind]:
            table = stripped.split("(")[0]
        if table and (in_values or stripped.startswith("values(")):
            in_values = not stripped.endswith(");")
            delta = -latency if kind == "setup_rising" else latency
            line = NUMBER.sub(lambda m: f"{float(m.group()) + delta:.5f}", line)
            if not in_values:
                table = None
        out.append(line)
    return "".join(out)


def main():
    edi_dir, out_dir = Path(sys.argv[1]), Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    found = latencies(edi_dir)
    (out_dir / "clock_latency.txt").write_text("".join(f"{c} {v}\n" for c, v in found.items()))
    for corner in ("slow", "fast"):
        source = edi_dir / f"dei_edi_{corner}.lib"
        text = source.read_text()
        ideal, fastest = is_ideal(text, found[corner])
        if ideal:
            text = shift(text, found[corner])
            print(f"{source.name}: fastest clock-to-output {fastest:.3f} ns, ideal clock; "
                  f"clocked arcs moved by {found[corner]} ns")
        else:
            print(f"{source.name}: fastest clock-to-output {fastest:.3f} ns, carries its clock tree")
        (out_dir / source.name).write_text(text)


if __name__ == "__main__":
    main()
