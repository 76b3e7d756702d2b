The kit's layout rules that sign-off did not report: front-end fill end caps and TopMetal2 ring spacing
=======================================================================================================

The chip GDS of revision C broke two of the kit's layout rules that sign-off passed:

- GFil.j (GatPoly:Filler extension over Activ:Filler, 0.18 um): ``scripts/chip_fill_feol.py`` drew its
  small 5 x 5 um fill cell with GatPoly:Filler flush with the Activ:Filler that it crosses, so each of
  its two strips gave two markers. The main 10 x 5 um cell was clean. The rule is in the kit's extra
  deck (``sg13g2_maximal.drc``), which the chip's sign-off configuration leaves out for time and which
  sign-off leaves out of any release over 10,000 cells.
- TM2.bR (5.0 um of TopMetal2 space beside a line wider than 5.0 um over a run of more than 50 um): the
  core ring's TopMetal2 sides, 10 um wide, stood 3 um apart, and the last TopMetal2 strap below the
  core's top edge stood 4.86 um from the inner ring (three markers). The kit's main deck states the
  rule, with the recommended rules on as sign-off runs it, but its two-layer separation check finds no
  pair: two 10 um TopMetal2 lines 3 um apart over 2 mm give no marker.

Mend (12bb740)
--------------

- The small fill cell's GatPoly:Filler ends 0.25 um beyond its Activ:Filler on both sides (0.55 to
  4.45 um across its 5 um footprint, 1.1 um to the next cell's).
- The core ring is 8.5 um wide on both layers, 5 um apart, 3 um off the core: 5.0 um between the
  TopMetal2 sides, 5.86 um from the top strap to the inner ring, the outer edge 25 um off the core as
  before (``flow/almere_dei/pdn.tcl``).
- ``make kit-drc`` and ``make kit-drc-eco`` (``scripts/kit_drc.sh``) run the kit's extra deck on the
  whole GDS (deep mode) and ``scripts/tm2_wide_space.drc``, an own TM2.bR script (TopMetal2 spaces
  under 5.0 um with a projected run over 50 um, kept where the gap touches a part of a line wider than
  5.0 um), and fail on any marker or on a deck that does not run to its end. ``make kit-drc-selftest``
  draws three small layouts (``scripts/kit_drc_cases.py``) and wants exit 1, 1 and 0: the old small
  fill cell beside the main one (4 GFil.j markers), six TopMetal2 pairs of which three break TM2.bR
  (3 markers), and the fill and pairs that keep both rules (0). ``make test`` runs it; ``make signoff``
  runs the two checks beside the chip's and the late change's sign-off.

Build
-----

``make signoff THREADS=8 EDI_THREADS=8`` of 12bb740 from an empty build folder (a clone under
``/var/cache``), started 16:02 UTC. Step times from ``build/signoff_all/steps.log``:

=====================================  ===============  ==========================================
step                                   UTC              result
=====================================  ===============  ==========================================
partition to GDS, its views            16:02 to 17:29   pass
partition sign-off                     17:29 to 18:04   SIGNOFF PASS, 28 checks
four-state reset check                 18:04            pass
chip to its routed database            17:29 to 18:32   pass
chip GDS                               18:32 to 19:15   pass
chip sign-off                          19:15 to 20:53   29 checks pass, ``record`` fails (below)
late change to GDS, moved cells        18:32 to 19:44   pass: 0 of 13,940 frozen cells, 513 added
=====================================  ===============  ==========================================

The partition's sign-off ran the kit's extra rules itself (six parts) and passed DRC 3 of 3, with setup
+1.641 ns and hold +0.081 ns, as on run 34.

Chip::

    PASS  slack        39 of 39 items passed, 230 s
    PASS  lvs          26 of 26 items passed, 3443 s
    PASS  drc          3 of 3 items passed, 5865 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 9900, recorded as 9904 (within 0.02)
    figures: ... cell_area_um2=2.9747e+05 ... power_mw=39.182 ... setup_slack_ns=0.64189 hold_slack_ns=0.080887
    SIGNOFF FAIL almere_dei (not signed off): 29 passed; failed: record

Every check of the layout passes; ``record`` compares the figures with ``runs/signoff.csv``, which holds
run 36's build, whose chip ECO rounds ran on run 34's routed database: this clean build's chip has four
fewer endpoints under a timing exception (9,900 for 9,904). Setup +0.642 ns, hold +0.081 ns, 39.18 mW,
static IR drop 0.21% (2.47 mV), 297,473 um2 of cells.

The kit's rules on the chip GDS
-------------------------------

- ``scripts/tm2_wide_space.drc`` on the whole chip GDS: 0 TM2.bR markers. On the chip's floorplan
  database its TopMetal2 shapes (240 boxes) read the rings at 326.54 to 335.04 um and 340.04 to
  348.54 um, and the top strap's edge at 3,134.54 um against the inner ring at 3,140.40 um.
- The kit's extra deck on the chip GDS's Activ:Filler and GatPoly:Filler layers alone (the whole die,
  24,645 main and 7,352 small fill cells; every other layer taken out, so only the filler rules that
  read those two layers are meaningful): 0 markers, 382 s. The same deck gave 4 GFil.j markers on each
  small cell of the old pattern in the self-test.
- Three 200 um windows cut around the reported places, run through both kit decks: every marker lies in
  a cell cut by the window's edge (fill cells, the seal ring, pads, SRAM edge cells) or on the window's
  edge, none in a whole fill cell.

Late change::

    PASS  slack        39 of 39 items passed, 85 s
    PASS  frozen       7 of 7 items passed, 252 s
    PASS  lvs          26 of 26 items passed, 3290 s
    PASS  drc          3 of 3 items passed, 5697 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 10096, recorded as 10102 (within 0.02)
    figures: ... cell_area_um2=3.0407e+05 ... power_mw=39.238 ... setup_slack_ns=0.6418 hold_slack_ns=0.078895
    SIGNOFF FAIL almere_dei_eco (not signed off): 30 passed; failed: record

``make eco-moved``: 0 of 13,940 frozen standard cells moved, resized or removed, 513 added.
``signoff run ... --only exceptions --record`` (each with an output folder of its own) then wrote this
build's counts, 9,900 and 10,096, into ``runs/signoff.csv``; no full sign-off run followed.

On the late change's GDS: ``scripts/tm2_wide_space.drc`` 0 TM2.bR markers; the kit's extra deck on its
Activ:Filler and GatPoly:Filler layers alone, as on the chip, 0 markers (386 s).

Project checks
--------------

The chip's checks were run by hand on this build, in the order of ``make signoff``, while its chip branch
still waited for ``make kit-drc``: flat timing on the platform's Liberty (setup +0.451 ns at
``pa_d[3]``, hold +0.081 ns) and on the kit's 0.1.4 (setup +0.415 ns, hold +0.047 ns functional and
+0.058 ns in scan shift, bound 0.030 ns); ``core_clk`` insertion 2.841 ns and skew 0.309 ns (limit 3.00
and 0.60); no net above 80% (worst 74.2% of slew at ``u_blender/out_orig[10]``, 70.9% of capacitance;
72.5% in the partition); grid EM at most 28.90% (chip Metal1), 18.34% in the partition; eight chains of
963 to 975 flops, every bit shifts; utilisation 47.9% (891,253 um2 of cells); 10 spare clusters,
REVISION 0x30. ``rst_n`` reaches ``u_edi/u_line_store/pins[78]`` at 8.250 ns, over revision C's
7.70 ns (``make reset-arrival`` exits 2).

What had not ended when this record was written
-----------------------------------------------

- ``make kit-drc`` and ``make kit-drc-eco``: the kit's extra deck in deep mode on the whole GDS, started
  at 19:16 and 19:44 UTC, one busy thread each, 5 to 6 GB each, no marker count yet. Their
  ``oom_score_adj`` was raised so that the sign-off runs beside them would be spared first.
- ``make eco-checks`` (started 21:19 UTC) had run flat timing (platform setup +0.451 ns, hold
  +0.079 ns; kit 0.1.4 setup +0.415 ns, hold +0.047 ns functional and +0.057 ns in scan shift),
  insertion 2.879 ns with 0.348 ns of skew, ``rst_n`` 8.299 ns (over 7.70 ns), and net shares (none
  above 80%, worst 78.8% of slew at the frozen scan-enable ``net3689``); its EM, shift, reset, width,
  utilisation, REVISION and spare checks had not ended. The steps of ``make signoff`` after the chip
  branch, which waits for ``make kit-drc``, had not started.

What was not run
----------------

- No ``make signoff RELEASE=1`` and no release run; the stricter antenna deck and the hand-off
  correlation.
- The partition's reset tree was not rebuilt, so ``rst_n``'s arrival stays over its bound.
- No picture was drawn of this build; ``doc/layout.png`` is run 36's chip, whose ring is the old one.
