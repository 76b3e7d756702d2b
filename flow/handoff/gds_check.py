# Hand-off GDS: one top cell of the design's name and, for the chip, the seal ring and metal fill
import sys

import klayout.db as kdb


# klayout exits with status 0 on sys.exit with a message, so the message is printed and the status given.
def fail(message):
    print(f"{gds}: {message}")
    sys.exit(1)


layout = kdb.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected {top}")

children = {instance.cell.name for instance in layout.cell(top).each_inst()}
box = layout.cell(top).dbbox()
print(f"{gds}: top {top}, {box.width():.1f} x {box.height():.1f} um, {len(children)} cells placed at the top")

if globals().get("chip") == "1":
    seal = sorted(name for name in children if name.startswith("sealring"))
    fill = sorted(name for name in children if "FILL_CELL" in name)
    if not seal:
        fail("no seal ring cell at the top")
    if not fill:
        fail("no metal fill cell at the top")
    print(f"seal ring {' '.join(seal)}, metal fill {' '.join(fill)}")
