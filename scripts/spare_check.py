#!/usr/bin/env python3
"""Spare clusters and REVISION bits of a routed level against the specification.

spare_check.py LIST CLUSTERS [--revision 0xNN]
LIST is written by scripts/spare_list.tcl. Exits 1 on any difference and 2 on a line it cannot read.
"""
import argparse
import re
import sys
from collections import defaultdict

# cluster contents (the specification, Floorplan, Spare cells)
ROLES = {
    "flop0": "sg13g2_sdfrbpq_1", "flop1": "sg13g2_sdfrbpq_1",
    "clock_gate": "sg13g2_slgcp_1", "latch": "sg13g2_dllrq_1",
    **{f"nand{i}": "sg13g2_nand2_1" for i in range(4)},
    **{f"nor{i}": "sg13g2_nor2_1" for i in range(4)},
    "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1",
    "mux0": "sg13g2_mux2_1", "mux1": "sg13g2_mux2_1",
    "xor0": "sg13g2_xor2_1", "xor1": "sg13g2_xor2_1",
    "aoi0": "sg13g2_a21oi_1", "aoi1": "sg13g2_a21oi_1",
    "buf0": "sg13g2_buf_1",
}
TIES = {**{f"tie_low{i}": "sg13g2_tielo" for i in range(5)}, "tie_high0": "sg13g2_tiehi"}
TIE_FANOUT = 8
CELL_WIDTH = 1.92
ROW_HEIGHT = 3.78

# pins by role kind: tied low, tied high, clock, scan, open output, joined output
SEQUENTIAL = {
    "flop": {"low": {"D"}, "high": {"RESET_B"}, "clock": {"CLK"}, "scan": {"SCD", "SCE"}, "joined": {"Q"}},
    "clock_gate": {"low": {"GATE"}, "clock": {"CLK"}, "scan": {"SCE"}, "own": {"GCLK"}},
    "latch": {"low": {"D"}, "high": {"RESET_B"}, "clock": {"GATE_N"}, "open": {"Q"}},
}
OUTPUTS = {"Y", "X", "Q", "GCLK", "L_LO", "L_HI"}
SUPPLIES = {"VDD", "VSS"}

LINE = re.compile(r"^(SPARE|REVISION) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+)((?: \S+=\S+)*)$")
VIA = re.compile(r"^VIA (\S+) (\S+) (-?[\d.]+) (-?[\d.]+)$")


def parse(path):
    cells, vias = {}, defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if match:
                kind, name, cell, x, y, orient, status, pins = match.groups()
                pin_map = {}
                for entry in pins.split():
                    pin, net = entry.split("=", 1)
                    pin_map[pin] = None if net == "-" else tuple(net.split("@", 1))
                cells[name] = dict(kind=kind, cell=cell, x=float(x), y=float(y), orient=orient,
                                   status=status, pins=pin_map)
                continue
            match = VIA.match(line)
            if match:
                net, via, x, y = match.groups()
                vias[net].append((via, float(x), float(y)))
                continue
            sys.exit(f"SPARES ERROR {path}:{number}: unread line: {line}")
    return cells, vias


def check_clusters(cells, expected, faults):
    clusters = defaultdict(dict)
    for name, cell in cells.items():
        if cell["kind"] == "SPARE":
            prefix, role = re.match(r"^(spare\d+)_(.+)$", name).groups()
            clusters[prefix][role] = cell
    if len(clusters) != expected:
        faults.append(f"{len(clusters)} clusters, expected {expected}")
    loads = defaultdict(int)
    for prefix, members in sorted(clusters.items()):
        wanted = {**ROLES, **TIES}
        for role in sorted(set(wanted) | set(members)):
            if role not in members:
                faults.append(f"{prefix}: no {role}")
                continue
            if role not in wanted:
                faults.append(f"{prefix}: unexpected cell {role}")
                continue
            cell = members[role]
            if cell["cell"] != wanted[role]:
                faults.append(f"{prefix}_{role}: {cell['cell']}, expected {wanted[role]}")
            if cell["status"] != "FIRM":
                faults.append(f"{prefix}_{role}: placement {cell['status']}, expected fixed")
        low_ties = {f"{prefix}_{tie}" for tie in TIES if tie.startswith("tie_low")}
        high_tie = f"{prefix}_tie_high0"

        def tied(pin_net, ties):
            return pin_net is not None and pin_net[1] in ties

        def live(pin_net):
            return pin_net is not None and not pin_net[1].startswith(f"{prefix}_tie")

        for role, cell in members.items():
            if role in TIES:
                for pin in SUPPLIES:
                    net = cell["pins"].get(pin)
                    if net is None or net[0] != pin:
                        faults.append(f"{prefix}_{role}/{pin}: on {net}, expected the {pin} supply")
                continue
            kind = re.sub(r"\d+$", "", role)
            rules = SEQUENTIAL.get(kind)
            for pin, net in cell["pins"].items():
                if pin in SUPPLIES:
                    if net is None or net[0] != pin:
                        faults.append(f"{prefix}_{role}/{pin}: on {net}, expected the {pin} supply")
                    continue
                if net is not None and net[1] in low_ties | {high_tie}:
                    loads[net[0]] += 1
                where = f"{prefix}_{role}/{pin}"
                if rules is None:
                    if pin in OUTPUTS:
                        if net is not None:
                            faults.append(f"{where}: output joined to {net[0]}, expected open")
                    elif not tied(net, low_ties):
                        faults.append(f"{where}: {net}, expected tied low in its cluster")
                    continue
                if pin in rules.get("low", set()) and not tied(net, low_ties):
                    faults.append(f"{where}: {net}, expected tied low in its cluster")
                elif pin in rules.get("high", set()) and not tied(net, {high_tie}):
                    faults.append(f"{where}: {net}, expected tied high in its cluster")
                elif pin in rules.get("clock", set()) | rules.get("scan", set()) | rules.get("joined", set()):
                    if not live(net):
                        faults.append(f"{where}: {net}, expected a clock, scan or chain net")
                elif pin in rules.get("open", set()) and net is not None:
                    faults.append(f"{where}: output joined to {net[0]}, expected open")
                elif pin in rules.get("own", set()) and (net is None or net[1] != f"{prefix}_{role}"):
                    faults.append(f"{where}: {net}, expected a net of its own")
    for net, count in sorted(loads.items()):
        if count > TIE_FANOUT:
            faults.append(f"tie net {net}: {count} loads, limit {TIE_FANOUT}")
    return clusters


def check_revision(cells, vias, expected, faults):
    value = 0
    for bit in range(8):
        prefix = f"u_reg_file/u_revision_{bit}"
        parts = {part: cells.get(f"{prefix}/{part}") for part in ("tie_low", "tie_high", "buffer")}
        missing = [part for part, cell in parts.items() if cell is None]
        if missing:
            faults.append(f"revision bit {bit}: no {', '.join(missing)}")
            continue
        for part, cell in parts.items():
            if cell["status"] != "FIRM":
                faults.append(f"{prefix}/{part}: placement {cell['status']}, expected fixed")
        select = parts["buffer"]["pins"].get("A")
        if select is None or select[0] != f"{prefix}/select":
            faults.append(f"revision bit {bit}: buffer input on {select}, expected {prefix}/select")
            continue
        driver = select[1].rsplit("/", 1)[-1]
        if driver not in ("tie_low", "tie_high"):
            faults.append(f"revision bit {bit}: select driven by {select[1]}")
            continue
        bit_value = int(driver == "tie_high")
        value |= bit_value << bit
        # one Via1 on the buffer and one on the selected tie, and none elsewhere
        boxes = {part: (cell["x"], cell["y"]) for part, cell in parts.items()}
        found = sorted(part for via, x, y in vias.get(f"{prefix}/select", [])
                       for part, (cx, cy) in boxes.items()
                       if via.startswith("Via1") and cx <= x <= cx + CELL_WIDTH and cy <= y <= cy + ROW_HEIGHT)
        if found != sorted(["buffer", driver]) or len(vias.get(f"{prefix}/select", [])) != 2:
            faults.append(f"revision bit {bit}: vias on {found or 'nothing'}, expected the buffer and {driver}")
    if expected is not None and value != expected:
        faults.append(f"REVISION reads 0x{value:02X} in the layout, expected 0x{expected:02X}")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list")
    parser.add_argument("clusters", type=int)
    parser.add_argument("--revision", type=lambda text: int(text, 0))
    args = parser.parse_args()
    cells, vias = parse(args.list)
    faults = []
    clusters = check_clusters(cells, args.clusters, faults)
    summary = f"{len(clusters)} clusters, {sum(len(m) for m in clusters.values())} cells"
    if args.revision is not None:
        value = check_revision(cells, vias, args.revision, faults)
        summary += f", REVISION 0x{value:02X}"
    for fault in faults:
        print(f"SPARES FAIL {fault}")
    print(f"SPARES {'FAIL' if faults else 'PASS'} {args.list}: {summary}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
