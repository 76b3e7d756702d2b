Metal fill of the partition, and the chip's density windows
==========================================================

The chip's sign-off of :doc:`12_chip_eco_signoff` failed DRC on density alone: 18 windows of 800 um held
less than 25% of metal and fill on Metal1 to Metal5, the worst over the partition's logic. The
partition's GDS had no fill of its own, and the kit's filler, run on the merged chip, places 1 um
squares on one fixed grid, which meets few gaps between the partition's routes. In a 200 um square of
the partition's logic we read Metal2 at 10.3% with 1.3% of kit fill on top, Metal5 at 5.1% with 6.9%.

``scripts/fill_metal.py`` fills Metal1 to Metal5 from the free area itself. The free area is the
outline less every shape of the layer grown by 0.42 um (square corners), less the SRAMs below Metal5.
It is opened by 0.55 um, so that nothing under 1.1 um wide remains, and cut by a grid of 4.4 um squares
at a 5 um pitch (3.2 um on Metal5, which carries the straps, to keep windows far under the 75% limit).
A last step drops any square that still has a part under 1 um or a notch under 0.42 um. The partition's
GDS gets it before the chip merges it (``make edi-gds``), and the chip gets a second pass after the
kit's filler (``scripts/chip_gds.sh``).

The first version opened by 0.499 um with octagonal corners. The partition's sign-off then failed DRC
on ``M2Fil.a1`` (538 markers), ``M2Fil.b`` (426) and the same rules on Metal3 to Metal5 (the kit's
filler rules for width and space). A width and space count on the fill layers of that GDS, in a scratch
session, gave exactly those numbers, and zero on the version with square corners and the last step.
The partition's sign-off was then run again on the new GDS.

Lowest and highest 800 um windows of metal and fill (``scripts/density_windows.py``, the kit deck's
400 um step):

.. list-table::
   :header-rows: 1

   * - layer
     - partition before
     - partition after
     - chip before (96a4f30)
     - chip after
   * - Metal1
     - 28.4%
     - 43.2% to 46.1%
     - 23.7%
     - 42.2% to 56.8%
   * - Metal2
     - 10.6%
     - 36.9% to 46.9%
     - 12.9%
     - 37.6% to 51.9%
   * - Metal3
     - 14.3%
     - 33.3% to 47.2%
     - 17.4%
     - 34.6% to 59.8%
   * - Metal4
     - 10.1%
     - 42.7% to 53.6%
     - 15.4%
     - 42.5% to 62.1%
   * - Metal5
     - 4.4%
     - 32.8% to 42.6%
     - 16.0%
     - 36.4% to 56.9%

The partition's sign-off on the filled GDS (``signoff run signoff/dei_edi.toml --record``, this
machine, four cores) passed every check::

    SIGNOFF PASS dei_edi: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +0.701 ns and hold +0.065 ns are as before, since the fill is not in the extraction. The partition's
sign-off does not check density ("density was not checked"); the chip's does.

Fill is floating metal that sign-off's extraction and ours leave out, so the coupling it adds to
neighbouring wires is not in any timing figure here. With 0.42 um to every wire and squares of at most
4.4 um we expect it to be small against the margins, but that is an estimate and was not measured.

The chip's full sign-off on the GDS with both levels' fill (``signoff run signoff/almere_dei.toml -j 8
--record``, commit b80ebd6) passed all 30 checks, density among them, but its verdict read SIGNOFF FAIL
because the density row was still in ``signoff/pending``. With the row removed, the same run at commit
0d74b22 gave the verdict, with the same figures (setup +0.081 ns, hold +0.045 ns, power 38.5 mW, LVS 26
of 26)::

    SIGNOFF PASS almere_dei: 30 passed; not applicable: frozen, rebuilt, faults, record
