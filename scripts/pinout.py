"""Pinout of the routed chip: openroad -python -exit scripts/pinout.py ODB RST"""

import fnmatch
import sys
import textwrap

import odb

# Clock domain of each signal port, as the chip's functional constraints time it. In shift every
# domain runs on core_clk, and pa_d[7:0] and vout_p0[7:0] carry the scan chains.
DOMAINS = [
    ("core_clk", "``core_clk`` (clock)"),
    ("vin_clk", "``vin_clk`` (clock)"),
    ("vout_clk", "``vout_clk`` (``vin_clk`` forwarded)"),
    ("spi_sclk", "``spi_sclk`` (clock)"),
    ("pa_d[*]", "``vin_clk``"),
    ("pb_d[*]", "``vin_clk``"),
    ("vout_p0[*]", "``vout_clk``"),
    ("vout_p1[*]", "``vout_clk``"),
    ("spi_cs_n", "``spi_sclk``"),
    ("spi_mosi", "``spi_sclk``"),
    ("spi_miso", "``spi_sclk``"),
    ("rst_n", "asynchronous reset"),
    ("scan_en", "static, test"),
    ("test_mode", "static, test"),
]
SCAN_CHAINS = 8

PAD_TYPES = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut16mA": "output",
    "sg13g2_IOPadVdd": "core supply",
    "sg13g2_IOPadVss": "core ground",
    "sg13g2_IOPadIOVdd": "IO supply",
    "sg13g2_IOPadIOVss": "IO ground",
}
SIDES = ["west", "south", "east", "north"]
PADS_PER_SIDE = 24


def fail(message):
    print(f"pinout: {message}")
    sys.exit(1)


def domain(port):
    found = [text for pattern, text in DOMAINS if fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]"))]
    if len(found) != 1:
        fail(f"port {port} matches {len(found)} clock domain entries")
    text = found[0]
    for bus, role in (("pa_d", "input"), ("vout_p0", "output")):
        for bit in range(SCAN_CHAINS):
            if port == f"{bus}[{bit}]":
                text += f", scan chain {bit} {role} in shift"
    return text


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


odb_path, rst_path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
die_width, die_height = die.dx() / dbu, die.dy() / dbu

# Pads and their bond pads
pads = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master not in PAD_TYPES:
        continue
    bond = block.findInst(f"IO_BOND_{inst.getName()}")
    if bond is None:
        fail(f"no bond pad for {inst.getName()}")
    net = bond.findITerm("pad").getNet()
    if net is None:
        fail(f"bond pad of {inst.getName()} is not connected")
    x, y = centre(bond.getBBox())
    cell_x, cell_y = centre(inst.getBBox())
    distances = {
        "west": cell_x - die.xMin(),
        "south": cell_y - die.yMin(),
        "east": die.xMax() - cell_x,
        "north": die.yMax() - cell_y,
    }
    side = min(distances, key=distances.get)
    pads.append({"inst": inst.getName(), "master": master, "net": net.getName(), "side": side,
                 "x": x / dbu, "y": y / dbu, "type": PAD_TYPES[master]})

# Order along each side: west and east from south to north, south and north from west to east
rows = []
for side in SIDES:
    along = "y" if side in ("west", "east") else "x"
    on_side = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad[along])
    if len(on_side) != PADS_PER_SIDE:
        fail(f"{len(on_side)} pads on the {side} side, expected {PADS_PER_SIDE}")
    for order, pad in enumerate(on_side, 1):
        pad["order"] = order
        rows.append(pad)

# Direction and clock domain of signal pads, from the ports
signal_ports = set()
for pad in rows:
    if pad["type"] in ("input", "output"):
        bterm = block.findBTerm(pad["net"])
        if bterm is None:
            fail(f"{pad['inst']} drives no port")
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[bterm.getIoType()]
        expected = "in" if pad["type"] == "input" else "out"
        if direction != expected:
            fail(f"{pad['inst']} is an {pad['type']} pad on port {pad['net']} of direction {direction}")
        pad["direction"] = direction
        pad["domain"] = domain(pad["net"])
        signal_ports.add(pad["net"])
    else:
        pad["direction"] = ""
        pad["domain"] = ""
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in signal_ports:
        fail(f"port {bterm.getName()} has no pad")

# Document
counts = {kind: sum(pad["type"] == kind for pad in rows) for kind in PAD_TYPES.values()}
summary = (
    f"The chip has {len(rows)} pads, {PADS_PER_SIDE} on each side of the {die_width:,.0f} x "
    f"{die_height:,.0f} um die: {counts['input']} inputs, {counts['output']} outputs, "
    f"{counts['core supply']} VDD, {counts['core ground']} VSS, {counts['IO supply']} IOVDD and "
    f"{counts['IO ground']} IOVSS. The position is the centre of the pad's 70 um bond pad in die "
    "coordinates, with the origin at the south-west corner of the die. Pads are counted from south to "
    "north on the west and east sides and from west to east on the south and north sides."
)
domains = (
    "The clock domains come from a table in the script, which follows the chip's functional "
    "constraints. In scan shift every domain runs on ``core_clk``."
)
lines = [
    f".. Generated by scripts/pinout.py from the routed database {odb_path}. Run make pinout to write it again.",
    "",
    "==================",
    "Almere-DEI pinout",
    "==================",
    "",
    *textwrap.wrap(summary, 100),
    "",
    *textwrap.wrap(domains, 100),
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
]
header = ["pad instance", "pad cell", "signal", "side", "order", "x (um)", "y (um)", "type", "direction",
          "clock domain"]
table = [header]
for pad in rows:
    table.append([f"``{pad['inst']}``", f"``{pad['master']}``", f"``{pad['net']}``", pad["side"],
                  str(pad["order"]), f"{pad['x']:.1f}", f"{pad['y']:.1f}", pad["type"], pad["direction"],
                  pad["domain"]])
for row in table:
    lines.append(f"   * - {row[0]}")
    for cell in row[1:]:
        lines.append(f"     - {cell}".rstrip())

with open(rst_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"pinout: {len(rows)} pads written to {rst_path}")
