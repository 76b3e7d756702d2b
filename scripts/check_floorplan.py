"""Floorplan and scan targets of the dei_edi partition, held against a placed database and the flow's scripts.

Run: openroad -python -exit scripts/check_floorplan.py build/dei_edi/4_place.odb
"""

import fnmatch
import re
import sys
import traceback
from pathlib import Path

import odb

FLOW_SCRIPTS = sorted(Path("flow/dei_edi").glob("*.tcl"))
MAX_UTILISATION_PCT = 70.0
MAX_CELL_DENSITY_PCT = 55.0
HALO_UM = 20.0
CHAINS = 8
CHAIN_SPREAD_PCT = 10.0
SIGNAL_TOP_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
OUTPUT_WINDOW_UM = (150.0, 500.0)
BUFFERS = ("sg13g2_buf_*", "sg13g2_dlygate*")

# pin groups: (patterns, edge, layer)
PIN_SIDES = [
    (["clk", "rst_n", "scan_en", "test_mode", "in_*", "cfg_*"], "south", "Metal4"),
    (["scan_in*"], "west", "Metal3"),
    (["out_*", "scan_out*"], "east", "Metal3"),
]

failures = []
results = []


def check(name, passed, figure):
    results.append((name, "pass" if passed else "FAIL", figure))
    if not passed:
        failures.append(name)


def um(value):
    return value / dbu


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def master(inst):
    return inst.getMaster().getName()


def is_buffer(inst):
    return matches(master(inst), BUFFERS)


def edge_of(box):
    """The die edge that a pin box touches."""
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def scan_loads(net, seen=None):
    """Scan inputs (SCD pins) and scan outputs that a net reaches, through repair buffers."""
    seen = seen or set()
    found = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SCD":
            found.append(("flop", inst))
        elif is_buffer(inst) and iterm.isInputSignal() and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += scan_loads(output.getNet(), seen)
    return found


def source_port(net):
    """The input port behind a net, past repair buffers, or None."""
    for _ in range(100):
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


def strictly_overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def main():
    global die, dbu
    if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
        print("usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb")
        sys.exit(2)

    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # placement and utilisation
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
               if not matches(master(inst), ("sg13g2_fill*", "sg13g2_decap*")))
    utilisation = 100.0 * used / core_area
    check(f"utilisation at most {MAX_UTILISATION_PCT:.0f}%", utilisation <= MAX_UTILISATION_PCT,
          f"{utilisation:.1f}% ({len(cells)} cells, {len(macros)} SRAMs)")

    # Cell density over the rows left free by the SRAMs and their halos sets routability.
    halo = int(HALO_UM * dbu)
    kept_out = 0
    for inst in macros:
        box = inst.getBBox()
        width = min(box.xMax() + halo, core.xMax()) - max(box.xMin() - halo, core.xMin())
        height = min(box.yMax() + halo, core.yMax()) - max(box.yMin() - halo, core.yMin())
        kept_out += width * height
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                    if not matches(master(inst), ("sg13g2_fill*", "sg13g2_decap*")))
    density = 100.0 * cell_area / (core_area - kept_out)
    check(f"cell density at most {MAX_CELL_DENSITY_PCT:.0f}% of the free rows", density <= MAX_CELL_DENSITY_PCT,
          f"{density:.1f}% ({um(um(cell_area)):.0f} um2 of cells)")

    # line-store SRAMs: sides, orientation, halos
    centre_x = (core.xMin() + core.xMax()) / 2
    centre_y = (core.yMin() + core.yMax()) / 2
    expected = {"west": "R90", "south": "MX", "north": "R0"}
    placed_sides = {}
    for inst in macros:
        box = inst.getBBox()
        mid_x = (box.xMin() + box.xMax()) / 2
        mid_y = (box.yMin() + box.yMax()) / 2
        if box.xMax() < centre_x and box.getDY() > box.getDX():
            side = "west"
        elif mid_y < centre_y:
            side = "south"
        else:
            side = "north"
        placed_sides[side] = inst
        orient = inst.getOrient()
        check(f"{inst.getName()} on the {side} side in {expected[side]}", orient == expected[side], orient)

        # Its signal pins must face the square between the SRAMs.
        pin_x, pin_y, count = 0, 0, 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = iterm.getBBox()
            pin_x += (pin_box.xMin() + pin_box.xMax()) / 2
            pin_y += (pin_box.yMin() + pin_box.yMax()) / 2
            count += 1
        pin_x, pin_y = pin_x / count, pin_y / count
        facing = {"west": pin_x > mid_x, "south": pin_y > mid_y, "north": pin_y < mid_y}[side]
        check(f"{inst.getName()} pins face the square", facing, f"pin centre ({um(pin_x):.0f}, {um(pin_y):.0f}) um")

        halo = inst.getHalo()
        sides = [] if halo is None else [um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax())]
        check(f"{inst.getName()} halo at least {HALO_UM:.0f} um", bool(sides) and min(sides) >= HALO_UM,
              "none" if not sides else " ".join(f"{side:.0f}" for side in sides))

        keep_out = odb.Rect(box.xMin() - int(HALO_UM * dbu), box.yMin() - int(HALO_UM * dbu),
                            box.xMax() + int(HALO_UM * dbu), box.yMax() + int(HALO_UM * dbu))
        inside = [cell.getName() for cell in cells if strictly_overlap(cell.getBBox(), keep_out)]
        check(f"{inst.getName()} keep-out free of cells", not inside, f"{len(inside)} cells inside")

    check("three line stores, one a side", sorted(placed_sides) == ["north", "south", "west"],
          " ".join(sorted(placed_sides)))
    overlapping = [(a.getName(), b.getName()) for index, a in enumerate(macros) for b in macros[index + 1:]
                   if strictly_overlap(a.getBBox(), b.getBBox())]
    check("SRAMs apart", not overlapping, f"{len(overlapping)} overlaps")

    # pins
    for patterns, side, layer in PIN_SIDES:
        wrong = []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND") or not matches(bterm.getName(), patterns):
                continue
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    where = edge_of(box)
                    y = um((box.yMin() + box.yMax()) / 2)
                    low_enough = side != "east" or OUTPUT_WINDOW_UM[0] <= y <= OUTPUT_WINDOW_UM[1]
                    if where != side or box.getTechLayer().getName() != layer or not low_enough:
                        wrong.append(f"{bterm.getName()} ({where}, {box.getTechLayer().getName()}, y {y:.0f})")
        window = f", y {OUTPUT_WINDOW_UM[0]:.0f} to {OUTPUT_WINDOW_UM[1]:.0f} um" if side == "east" else ""
        check(f"{' '.join(patterns)} on the {side} edge in {layer}{window}", not wrong,
              f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))
    if "west" in placed_sides:
        west_edge = placed_sides["west"].getBBox().xMax()
        far = [bterm.getName() for bterm in block.getBTerms() if matches(bterm.getName(), ["in_*"])
               for pin in bterm.getBPins() for box in pin.getBoxes() if box.xMax() > west_edge]
        check("live-line inputs at the south-west corner", not far, f"{len(far)} east of the west SRAM")

    # layers
    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top]
    check(f"signal pins at most {SIGNAL_TOP_LAYER}", not high_pins, f"{len(high_pins)} above")
    check(f"stored routing layers at most {SIGNAL_TOP_LAYER}", 0 < block.getMaxRoutingLayer() <= top,
          f"top routing level {block.getMaxRoutingLayer()}")
    settings = []
    for script in FLOW_SCRIPTS:
        for found in re.finditer(r"set_routing_layers\s+(.*)", script.read_text()):
            for _, upper in re.findall(r"-(?:signal|clock)\s+(\w+)-(\w+)", found.group(1)):
                settings.append((script.name, upper))
    high = [f"{name}: {upper}" for name, upper in settings if tech.findLayer(upper).getRoutingLevel() > top]
    check(f"flow routes signals on Metal1 to {SIGNAL_TOP_LAYER}", bool(settings) and not high,
          f"{len(settings)} settings" + (f", {high[0]}" if high else ""))
    supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                     if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
    check(f"supply pins on {SUPPLY_PIN_LAYER}", supply_layers == {SUPPLY_PIN_LAYER}, " ".join(sorted(supply_layers)))

    # scan
    flops = [inst for inst in cells if fnmatch.fnmatchcase(master(inst), "sg13g2_*df*")]
    plain = [inst.getName() for inst in flops if not inst.getMaster().findMTerm("SCD")]
    check("every flop a scan flop", not plain, f"{len(flops)} flops, {len(plain)} without scan")
    gates = [inst for inst in cells if fnmatch.fnmatchcase(master(inst), "sg13g2_*lgcp*")]
    loose = [inst.getName() for inst in flops + gates
             if inst.findITerm("SCE") is None or inst.findITerm("SCE").getNet() is None
             or source_port(inst.findITerm("SCE").getNet()) != "scan_en"]
    check("scan_en at every scan flop and clock gate", not loose,
          f"{len(flops)} flops, {len(gates)} clock gates, {len(loose)} not on scan_en")

    lengths = []
    chained = set()
    broken = []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port is not None else None
        length = 0
        while net is not None:
            loads = scan_loads(net)
            if len(loads) != 1:
                broken.append(f"chain {chain} forks or stops after {length} flops at net {net.getName()} "
                              f"({len(loads)} scan loads)")
                break
            kind, load = loads[0]
            if kind == "port":
                if load != f"scan_out[{chain}]":
                    broken.append(f"chain {chain} ends at {load}")
                elif length and re.search("sync", tail, re.IGNORECASE):
                    broken.append(f"chain {chain} ends on {tail}")
                break
            if load.getName() in chained:
                broken.append(f"chain {chain} loops at {load.getName()}")
                break
            chained.add(load.getName())
            tail = load.getName()
            length += 1
            output = load.findITerm("Q")
            net = output.getNet() if output is not None else None
        lengths.append(length)
    check(f"{CHAINS} chains from scan_in to scan_out", not broken, broken[0] if broken else "all whole")
    missing = len(flops) - len(chained)
    check("every scan flop on a chain", missing == 0, f"{missing} left out")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 100.0
    check(f"chains balanced within {CHAIN_SPREAD_PCT:.0f}%", spread <= CHAIN_SPREAD_PCT,
          f"{min(lengths)} to {max(lengths)} flops ({spread:.1f}%)")

    width = max(len(name) for name, _, _ in results)
    for name, verdict, figure in results:
        print(f"{name:<{width}}  {verdict:<4}  {figure}")
    print(f"{len(results) - len(failures)} passed, {len(failures)} failed")


# openroad -python -exit passes sys.exit on, but ends with 0 after an uncaught error.
try:
    main()
except Exception:
    traceback.print_exc()
    sys.exit(2)
sys.exit(1 if failures else 0)
