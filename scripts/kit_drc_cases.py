"""Small layouts for make kit-drc-selftest: klayout -b -r scripts/kit_drc_cases.py -rd folder=DIR

gfil_end_cap.gds: a 5 x 5 um front-end fill cell whose GatPoly:Filler ends flush with its Activ:Filler
(no end cap, GFil.j: four markers, an Activ edge on each side of each of its two GatPoly strips), beside
the chip's main fill cell, which is clean.
tm2_wide_space.gds: TopMetal2 pairs, three that break TM2.bR (10 um lines 3 um apart over 2 mm, a 6 um
strap 4.86 um from a 10 um line, a 3 um line 4 um from a 10 um one over 100 um) and three that do not
(4 um lines 3 um apart, 10 um lines 3 um apart over only 40 um, 10 um lines 5 um apart).
clean.gds: the fill cells as scripts/chip_fill_feol.py draws them, and the TopMetal2 pairs that keep the rule.
"""
import os

import klayout.db as db

folder = globals()["folder"]


def layout():
    ly = db.Layout()
    ly.dbu = 0.001
    return ly, ly.create_cell("TOP")


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def fill_cells(ly, top, small_poly):
    activ, poly = ly.layer(1, 22), ly.layer(5, 22)
    small = ly.create_cell("fill_small")
    box(small, activ, 0.8, 0.8, 4.2, 4.2)
    for bottom in (0.55, 3.05):
        box(small, poly, small_poly[0], bottom, small_poly[1], bottom + 1.4)
    main = ly.create_cell("fill_main")
    for left in (0.8, 5.8):
        box(main, activ, left, 0.8, left + 3.4, 4.2)
    for bottom in (0.55, 3.05):
        box(main, poly, 2.5, bottom, 7.5, bottom + 1.4)
    top.insert(db.DCellInstArray(small.cell_index(), db.DTrans(0, 0)))
    top.insert(db.DCellInstArray(main.cell_index(), db.DTrans(5, 0)))


def tm2_pairs(ly, top, breaking):
    tm2 = ly.layer(134, 0)
    pairs = [((0, 0, 2000, 10), (0, 13, 2000, 23)), ((0, 100, 2000, 106), (0, 110.86, 2000, 120.86)),
             ((0, 500, 100, 510), (0, 514, 100, 517))] if breaking else []
    pairs += [((0, 200, 2000, 204), (0, 207, 2000, 211)), ((0, 300, 40, 310), (0, 313, 40, 323)),
              ((0, 400, 2000, 410), (0, 415, 2000, 425))]
    for first, second in pairs:
        box(top, tm2, *first)
        box(top, tm2, *second)


os.makedirs(folder, exist_ok=True)
ly, top = layout()
fill_cells(ly, top, (0.8, 4.2))
ly.write(os.path.join(folder, "gfil_end_cap.gds"))
ly, top = layout()
tm2_pairs(ly, top, True)
ly.write(os.path.join(folder, "tm2_wide_space.gds"))
ly, top = layout()
fill_cells(ly, top, (0.55, 4.45))
tm2_pairs(ly, top, False)
ly.write(os.path.join(folder, "clean.gds"))
