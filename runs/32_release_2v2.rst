Release 2.2: the late change's slew repair, clean make signoff and release runs
===============================================================================

Release 2.1 (:doc:`31_release_2v1`) signed off and released the partition and the chip, but the late
change's release run failed on ``electrical`` alone: the frozen net ``u_blender/_0000_``, a ``nand2_1``
driving about 900 um to ``u_blender/out_interp[10]`` and the diode ``ANTENNA_58``, had a slew of
2.624 ns against the 2.507 ns limit at the slow corner in both modes. In the chip the same net carries
238 fF and 2.20 ns; the late change's first round rerouted it beside its new logic (283 fF).

What changed
------------

Commit ad46563 changes only the late change's second round (``flow/almere_dei_eco/eco_timing.tcl``),
which times the layout on the first round's own extraction:

- Before the repair, it reads sign-off's kind of slew report from that timing (``report_check_types
  -max_slew``, the 200 worst pins over the four scenes) and takes every frozen net with a pin over its
  limit. A report from which no pin is read stops the stage.
- Those nets are not held, so ``repair_design`` (now with a 10% slew margin) may buffer them. Their
  drivers stay held; their loads are released for ``repair_design`` alone, since the resizer puts no
  buffer before a held pin (``ODB-1211`` and ``RSZ-3006`` on the first try), and are held again before the
  timing repairs. Each load's own nets stay held, so it is not resized.
- The masters of all frozen cells are compared after the repairs, and a change stops the stage.

Both stops were seen to fail once, each on a copy of the stage's script run on the first build's
``6_1_eco`` in a scratch folder: with the frozen cells left unheld, the resizer sized the net's driver up
(``frozen cell resized: u_blender/_1246_ (sg13g2_nand2_1 to sg13g2_nand2_2)``, ``1 frozen cells
resized``, exit 1); with a path report in place of the slew report, no pin was read (``no pin read from
the max slew report``, exit 1).

The stage's log on this build::

    frozen net over its slew limit, left to repair: u_blender/_0000_ (2.625 ns at its worst pin)
    frozen nets over their slew limit: 1 (of 200 pins read)
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.

The buffer, ``eco_wire5616`` (``sg13g2_buf_1``), stands beside the driver at (2,001.1, 1,398.6) um and
drives the 900 um wire: 162 fF and 1.02 ns at its output, 1.03 ns at the flop's D, where the limit is
2.507 ns (the flow's final slow extraction; the same as sign-off's, whose extraction reads the same net
capacitance). The path ``u_blender/mid_pb[1]`` to ``out_interp[10]`` has +1.349 ns left at the slow
corner, where it had +0.245 ns.

Why at the late change. The chip passes its own ``electrical`` check and is released as 2.1, and the
miss appears only after the late change's router has rerouted the net. ``[frozen]`` keeps the ports,
pins, pin order, outline, the frozen cells' placement and the clock tree; it keeps no netlist, so a
buffer on a frozen net is allowed, as the late change's scan tap already is, and it moves and resizes
nothing: ``make eco-moved`` still counts 0 of 13,859 frozen standard cells moved, resized or removed. The
chip keeps the weakness that a ``nand2_1`` drives that wire at 88% of its slew limit; a chip rebuild for it
was not made (README, weaknesses).

Runs
----

Two builds of the same sources:

1. A copy of release 2.1's clean build folder, in which ``make`` redid the late change from its second
   round on (``6_2_1_eco`` to ``6_final.gds``, ``THREADS=8``) from about 19:45 UTC, with the sources
   of ad46563. On it, ``signoff run
   signoff/almere_dei_eco.toml`` with ``--only electrical`` (pass, 19 of 19), with the recording checks
   and ``--record`` (below), with ``--only frozen,antenna`` (pass, 7 of 7 and 1 of 1), and with
   ``--release`` (SIGNOFF PASS, 31 checks, release true, 20:52 to 22:44 UTC), the last with
   ``signoff/pending`` emptied as 4b0f2b8 later commits it. Its GDS went to the stricter antenna deck.
2. One ``make signoff THREADS=8 EDI_THREADS=8 RELEASE=1`` from a fresh clone of ad46563 with an empty
   ``build/`` (a folder under the machine's cache), started at 19:56 UTC in one invocation. The clone
   was moved on to d1fecd8, which changes only ``runs/signoff.csv`` (no make rule reads it), at about
   20:06 UTC, while the partition was being placed and before any release run started, and on to
   4b0f2b8 at about 23:05 UTC (below).

The clean run's partition ``6_final.odb`` and its three Liberty views are byte-identical to release
2.1's clean run, and its chip databases at every stage (``4_cts``, ``5_grt``, ``6_1_route``, ``6_route``,
``6_3_eco``, ``6_4_eco`` and ``6_final.odb``, ``cmp``). The late change's databases (``6_1_eco``,
``6_2_1_eco``, ``6_2_eco``, ``6_3_revision`` and ``6_final.odb``), its netlist and DEF, and
``eco_patch.json`` are byte-identical to the first build's. ``strmcmp`` finds the clean run's partition
GDS and chip GDS equal to release 2.1's, and its late-change GDS equal to the first build's; it fails, as
it should, on the late-change GDS against release 2.1's (the buffer's place). The stricter deck's result
on the first build's late-change GDS therefore holds for the clean run's.

Stricter antenna deck
---------------------

``make strict-antenna`` on the first build's late-change GDS (``STRICT_GDS=build/almere_dei_eco/6_final.gds
STRICT_DIR=build/strict_antenna_almere_dei_eco``, one thread, 20:51 to 23:59 UTC, 188 minutes)::

    STRICT_ANTENNA gates 0 (none), highest ratio 0.0, 0 with a diode
    STRICT_ANTENNA PASS (Ant.b allowed up to 220, other rules none)

The chip's GDS is release 2.1's, byte for byte in its database (above), on which the deck marks no
gate (:doc:`31_release_2v1`); ``strmcmp`` finds the clean run's chip GDS equal to release 2.1's.

Recorded figures
----------------

The late change's figures were recorded from the first build (``signoff run
signoff/almere_dei_eco.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
--record``) and committed (d1fecd8)::

    almere_dei_eco  figures: cell_area_um2=3.0056e+05 wire_length_um=1.4205e+06 power_mw=39.678 setup_slack_ns=0.3338 hold_slack_ns=0.052936

(the line shortened to the figures that changed from release 2.1: setup was +0.245 ns, where the long
net bounded it, and is now the output window's +0.334 ns). The partition's and the chip's figures are
release 2.1's.

The clean run
-------------

From ``build/signoff_all/steps.log`` of the clean clone (times in minutes):

.. list-table::
   :header-rows: 1

   * - step
     - branch
     - minutes
     - result
   * - ``make edi-gds``
     - partition
     - 57
     - pass (byte-identical to release 2.1's)
   * - ``make edi-abstract EDI_ABSTRACT_SOURCE=6_final``
     - partition
     - 2
     - pass
   * - ``signoff run signoff/dei_edi.toml --release``
     - partition
     - 20
     - SIGNOFF PASS, 28 checks, release true
   * - ``make reset-x``
     - partition
     - 0.1
     - pass
   * - chip stages to ``6_final.odb``
     - chip
     - 48
     - pass (byte-identical to release 2.1's)
   * - ``make chip-final`` (GDS with seal ring and fill)
     - chip
     - 46
     - pass
   * - ``signoff run signoff/almere_dei.toml --release``
     - chip
     - 97
     - SIGNOFF PASS, 30 checks, release true, ``record`` 17 of 17
   * - ``make eco-rtl eco-final``
     - late change
     - 66
     - pass
   * - ``make eco-moved``
     - late change
     - 0.1
     - pass, 0 of 13,859 frozen standard cells moved, resized or removed, 539 added
   * - ``signoff run signoff/almere_dei_eco.toml --release``
     - late change
     - 14
     - stopped (below)
   * - ``make eco-checks``
     - late change
     - 7
     - pass
   * - ``make flat-timing``, ``clock-insertion``, ``scan-shift``, ``utilisation``, ``spare-list``
     - chip
     - 5
     - pass

From 19:56 to 00:12 UTC, 4 hours 15 minutes, beside the first build's release run and the stricter deck.
``make signoff`` exited with an error for the stopped step alone; every other step passed.

The late change's release step started at 22:50 UTC, when the clone still stood at d1fecd8, whose
``signoff/pending`` held release 2.1's row ``almere_dei_eco:electrical``. Its ``electrical`` check
passed its 19 items and failed on that row::

    FAIL  electrical   19 of 20 items passed, 74 s
            fail pending/*: nothing fails under the pending row almere_dei_eco:electrical: remove the row

which fails the release. The step was stopped 14 minutes in (its sign-off process
ended by its id), the row was removed (4b0f2b8, which changes only ``signoff/pending``), the clone was
moved on to that commit, and once ``make eco-checks`` had ended, ``signoff run
signoff/almere_dei_eco.toml --release`` ran by hand in the clean clone on the same build's own files,
from 23:15 UTC (below). ``make eco-checks`` read the sign-off parasitics that the stopped run had
written before it was stopped; the run by hand wrote them again.

The partition's and the chip's release runs give the figures of release 2.1 to the last digit (the
chip: setup +0.347 ns, hold +0.060 ns, 39.62 mW, 293,457 um2 of cells; DRC took 5,796 s and LVS
3,214 s), and the chip's project checks too::

    FLAT func slow setup: WNS 0.347 ns   hold: WNS 0.114 ns        FLAT func fast hold: WNS 0.047 ns
    FLAT shift slow hold: WNS 0.183 ns                             FLAT shift fast hold: WNS 0.047 ns
    CLOCK insertion 3.332 ns at u_edi/u_correlator/pair_sum[280]$_DFFE_PN0P_/CLK (limit 3.50)
    CLOCK skew over the flops 0.485 ns, u_blender/out_orig[18]$_DFFE_PN0P_/CLK to u_edi/u_correlator/pair_sum[280]$_DFFE_PN0P_/CLK (limit 0.60)
    FIGURE scan_balance 962 to 973 flops, spread 1.1% (limit 10%) PASS
    UTILISATION cells 886530 um2 (partition 593073, chip 293457), SRAMs 2831775 um2, core 7770544 um2: 47.9% (target 48.0%)
    SPARES PASS build/almere_dei/reports/spares.txt: 10 clusters, 270 cells, REVISION 0x20

The late change's checks (``make eco-checks``)::

    eco moved: 13859 frozen standard cells, 0 moved, 0 resized, 0 removed, 539 added
    FLAT func slow setup: WNS 0.334 ns   hold: WNS 0.114 ns        FLAT func fast hold: WNS 0.047 ns
    FLAT shift slow setup: WNS 1.219 ns  hold: WNS 0.183 ns        FLAT shift fast hold: WNS 0.047 ns
    CLOCK insertion 3.332 ns at u_edi/u_correlator/pair_sum[280]$_DFFE_PN0P_/CLK (limit 3.50)
    CLOCK skew over the flops 0.469 ns, u_blender/out_interp[18]$_DFFE_PN0P_/CLK to u_edi/u_correlator/pair_sum[280]$_DFFE_PN0P_/CLK (limit 0.60)
    FIGURE scan_balance 962 to 1012 flops, spread 4.9% (limit 10%) PASS
    reset_x: PASS, spi_miso, vout_clk, vout_p0, vout_p1 known after reset
    history_runs: PASS
    UTILISATION cells 893630 um2 (partition 593073, chip 300557), SRAMs 2831775 um2, core 7770544 um2: 47.9% (target 48.0%)
    REVISION_VIA PASS build/almere_dei_eco/6_2_eco.odb to build/almere_dei_eco/6_3_revision.odb
    SPARES PASS build/almere_dei_eco/reports/spares.txt: 10 clusters, 270 cells, REVISION 0x21

(flat timing's lines shortened). Every bit shifted through every chain (8,192 bits a chain, no mismatch),
and the five width runs pass. The flat setup, +0.334 ns, is the output window's; it was +0.245 ns on
release 2.1, where the long net bounded it.

The late change's release
-------------------------

``signoff run signoff/almere_dei_eco.toml --release`` by hand in the clean clone at 4b0f2b8, on the clean
build's own files (23:15 to 00:48 UTC, 93 minutes)::

    PASS  size, design, structure, equiv, crossings, placement (3 of 3), frozen (7 of 7), antenna,
          bench (17 of 17), routing, parasitics (3 of 3), electrical (19 of 19), slack (39 of 39), corners,
          clocks, constrained, sdc, exceptions, coverage, grid, power, gatesim (24 of 24), macros, rtl, ir,
          mutants, lvs (26 of 26), drc (3 of 3), levels, goals, record (17 of 17)
    SIGNOFF PASS almere_dei_eco: 31 passed; not applicable: lock, rebuilt, faults

DRC took 5,547 s and LVS 3,315 s. Figures: setup +0.334 ns, hold +0.053 ns, 39.68 mW, 300,557 um2 of
cells, the recorded figures to the last digit (``record`` 17 of 17). ``lock`` is not applicable in a
clone without the locked limits; it passes in the working checkout at all three levels. The first
build's release run gave the same 31 passes.

Hand-off models
---------------

``make handoff-eco`` and ``make handoff-correlation`` on the first build's late change, against the first
build's release run (``HANDOFF_SIGNOFF`` a folder that names that run's folder as ``almere_dei_eco``,
``HANDOFF_COMPARE_LEVELS=almere_dei_eco``): every group is within its tolerance, and the largest
difference is again +0.127 ns, at ``vout_p0[7]``'s hold at the slow corner::

    almere_dei_eco  slow   video   setup     40    0.302     0.334   -0.032  vout_p0[13]
    almere_dei_eco  slow   video   hold      40    2.135     2.168   +0.127  vout_p0[7]
    almere_dei_eco  fast   video   hold      40    0.182     0.195   +0.043  vout_p0[7]
    every group within its tolerance

(the video rows; inputs and SPI differ by 0.029 ns at most). The chip's models are release 2.1's, since
the chip is.

Slack against release 2.1
-------------------------

``scripts/slack_compare.py`` on release 2.1's late-change release report and the clean run's (the first
build's gives the same table). Every check passes at both. Two checks moved by 10 ps or more, both for the better:

.. list-table:: Worst slack of the late change that moved, release 2.1 against 2.2, in ns
   :header-rows: 1

   * - check
     - mode, corner
     - 2.1
     - 2.2
     - change
   * - setup (between registers)
     - func, slow
     - +0.245
     - +0.893
     - +0.648
   * - removal
     - func, slow / typical
     - +1.463 / +0.813
     - +1.487 / +0.827
     - +0.024 / +0.014

Every other check's worst slack is release 2.1's to the picosecond. The late change's setup between
registers, +0.893 ns, is now above the chip's +0.747 ns, which still has the ``nand2_1`` on the long
wire.

What was not run
----------------

- The chip was not rebuilt: its ``nand2_1`` still drives the 900 um wire at 2.20 ns, 88% of the limit
  (README, weaknesses). Region constraints for the blender's output flops, or a repeater in the chip's own
  repair, were not tried.
- The flow looks for frozen nets over their slew limit once, on the first round's extraction; a frozen
  net that the later antenna round reroutes is read only by sign-off's ``electrical`` check.
- The stricter deck ran on the first build's late-change GDS, which ``strmcmp`` finds equal to the clean
  run's, and not again on the chip's GDS, which is release 2.1's (equal by ``strmcmp``).
- The late change's release step inside ``make signoff`` was stopped, and the release ran by hand on the
  same build (above).
- The kit's Liberty 0.1.4 flat timing was not run on release 2.2; the chip is release 2.1's, on which it
  passes (:doc:`31_release_2v1`), and the late change was not timed so.
- The hand-off models of the late change come from the first build, whose database equals the clean
  run's, and were compared with the first build's release run, not the clean run's.
