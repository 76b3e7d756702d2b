# Standard cells of the frozen chip that an ECO moved, resized or removed, against the late change's limit
#   FROZEN_ODB=... ECO_ODB=... [ECO_MOVED_MAX_PCT=3] openroad -python -exit scripts/eco_moved.py
import os
import re
import sys

import odb

LOGIC = re.compile(r"^sg13g2_(?!fill_|decap_|IOPad|Corner|Filler|antennanp)")


def cells(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit("error: cannot read %s" % path)
    block = database.getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if LOGIC.match(master):
            found[inst.getName()] = (master, inst.getLocation(), inst.getOrient())
    return found


frozen_path = os.environ.get("FROZEN_ODB")
eco_path = os.environ.get("ECO_ODB")
if not frozen_path or not eco_path:
    sys.exit("error: set FROZEN_ODB and ECO_ODB")
limit = float(os.environ.get("ECO_MOVED_MAX_PCT", "3"))

frozen = cells(frozen_path)
eco = cells(eco_path)
if not frozen:
    sys.exit("error: no standard cells in %s" % frozen_path)

moved = resized = removed = 0
for name, (master, location, orient) in frozen.items():
    if name not in eco:
        removed += 1
        continue
    new_master, new_location, new_orient = eco[name]
    if new_location != location or new_orient != orient:
        moved += 1
    elif new_master != master:
        resized += 1
added = len(set(eco) - set(frozen))
changed = moved + resized + removed
share = 100.0 * changed / len(frozen)

print("eco moved: %d frozen standard cells, %d moved, %d resized, %d removed, %d added" % (
    len(frozen), moved, resized, removed, added))
print("eco moved: %.2f %% of the frozen standard cells changed (limit %.1f %%)" % (share, limit))
if share > limit:
    print("eco moved: FAIL")
    sys.exit(1)
print("eco moved: PASS")
