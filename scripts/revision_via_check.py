"""The REVISION via edit between two routed databases: every shape, obstruction, cell and cut around the bits,
before and after, may differ only in Via1 cuts (with their Metal1 and Metal2 enclosures), and only
the bits named may change.

openroad -python -exit scripts/revision_via_check.py  with BEFORE_ODB, AFTER_ODB and CHANGED_BITS
(for example "0") in the environment. Exits 1 on another difference, 2 when it cannot judge.
"""
import os
import sys

import odb

BITS = 8
MARGIN = 2000  # dbu around each bit's cells


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        print(f"REVISION_VIA ERROR {path}: no block")
        sys.exit(2)
    return db, block


def areas(block):
    """Each bit's three cells, tightly"""
    found = []
    for bit in range(BITS):
        boxes = []
        for part in ("tie_low", "tie_high", "buffer"):
            inst = block.findInst(f"u_reg_file/u_revision_{bit}/{part}")
            if inst is None:
                print(f"REVISION_VIA ERROR no u_reg_file/u_revision_{bit}/{part}")
                sys.exit(2)
            boxes.append(inst.getBBox())
        found.append((min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                      max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)))
    return found


def overlaps(area, x0, y0, x1, y1):
    return x0 < area[2] and x1 > area[0] and y0 < area[3] and y1 > area[1]


def via_name(shape):
    via = shape.getTechVia() or shape.getVia()
    return via.getName()


def shapes(block, area):
    """Every cell, special and routed shape that reaches into an area, as sortable tuples"""
    found = set()
    for inst in block.getInsts():
        box = inst.getBBox()
        if overlaps(area, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            found.add(("cell", inst.getName(), inst.getMaster().getName(), inst.getOrient(),
                       inst.getPlacementStatus(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if overlaps(area, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            layer = box.getTechLayer().getName()
            found.add(("obstruction", "-", layer, layer == "Via1", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not overlaps(area, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    continue
                layer = via_name(box) if box.isVia() else box.getTechLayer().getName()
                found.add(("special", net.getName(), layer, box.isVia(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if not overlaps(area, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    continue
                layer = via_name(shape) if shape.isVia() else shape.getTechLayer().getName()
                found.add(("routed", net.getName(), layer, shape.isVia(), shape.xMin(), shape.yMin(),
                           shape.xMax(), shape.yMax()))
    return found


def allowed(entry):
    # a Via1 cut with its enclosures, on special or routed wiring, or the obstruction that holds its place
    return entry[0] in ("special", "routed", "obstruction") and entry[3] and entry[2].startswith("Via1")


def main():
    try:
        before_path, after_path = os.environ["BEFORE_ODB"], os.environ["AFTER_ODB"]
        changed = {int(bit) for bit in os.environ["CHANGED_BITS"].split()}
    except (KeyError, ValueError) as error:
        print(f"REVISION_VIA ERROR environment: {error}")
        sys.exit(2)
    _, before = load(before_path)
    _, after = load(after_path)
    faults = []
    bits = areas(before)
    # the whole block of bits with a margin: only Via1 cuts may differ there
    region = (min(a[0] for a in bits) - MARGIN, min(a[1] for a in bits) - MARGIN,
              max(a[2] for a in bits) + MARGIN, max(a[3] for a in bits) + MARGIN)
    old, new = shapes(before, region), shapes(after, region)
    removed, added = sorted(old - new), sorted(new - old)
    for sign, entries in (("-", removed), ("+", added)):
        for entry in entries:
            if not allowed(entry):
                faults.append(f"not a Via1 cut: {sign} {' '.join(str(field) for field in entry)}")
    print(f"REVISION_VIA area of the bits: {len(old)} shapes before, {len(removed)} removed, {len(added)} added")
    for bit, area in enumerate(bits):
        gone = [entry for entry in removed if overlaps(area, *entry[-4:])]
        come = [entry for entry in added if overlaps(area, *entry[-4:])]
        if bit in changed and not (gone and come):
            faults.append(f"bit {bit}: no via moved")
        if bit not in changed and (gone or come):
            faults.append(f"bit {bit}: changed, expected unchanged")
        print(f"REVISION_VIA bit {bit}: {len(gone)} removed, {len(come)} added")
    placed = [entry for entry in removed + added if not any(overlaps(area, *entry[-4:]) for area in bits)]
    for entry in placed:
        faults.append(f"outside every bit: {' '.join(str(field) for field in entry)}")
    for fault in faults:
        print(f"REVISION_VIA FAIL {fault}")
    print(f"REVISION_VIA {'FAIL' if faults else 'PASS'} {before_path} to {after_path}")
    sys.exit(1 if faults else 0)


main()
