Release 2.1: the chip's antenna rules, clean make signoff and release runs
==========================================================================

Release 2.0 (:doc:`30_release_2v0`) signed off at all three levels, but the stricter antenna deck (the
kit's deck with a diode counted only on the layers where it is already joined to the gate's net,
``scripts/strict_antenna.sh``) marked 4 gates on two nets of the chip's own level at ratios of 200.3 and
200.4, over the specification's 200, on the chip's GDS and on the late change's:

- ``net2336`` to ``B_ADDR[8]`` of the output-buffer SRAM ``u_vout_buffer/u_ob0``, inside the macro,
  where OpenROAD's check reads 127.2: the SRAM's LEF gives the input its gate area but not the metal
  inside the SRAM;
- ``obuf_data[36]`` to the hold buffer ``u_vout_buffer/hold4689``, which OpenROAD reads at 196.5: its
  check leaves out the cell's own input metal.

The partition has had a rule for each since revision B (Floorplan, Line-store antenna diodes, in the
specification); the chip's flow had neither. Commit 515e3cf gives the chip both:

- ``flow/almere_dei/grt.tcl``: before global route, a diode (``sg13g2_antennanp``) beside every input of
  the chip's six SRAMs that a signal drives, just outside the 30 um halo across from the pin (the
  partition's ``beside_sram_pin``), named ``sram_antenna_<macro>_<pin>``: 332 diodes. Legal placement
  moved cells by 18.7 um at most (13.4 um on release 2.0).
- ``flow/almere_dei/antenna_diodes.tcl``, after each of the chip's two ECO rounds and the late change's
  round: besides the gates that the check marks, a diode beside every gate within 5% of its cumulative
  limit as OpenROAD reads it (``scripts/antenna_margin.py``, as in the partition's route) and beside
  every SRAM input whose net has no diode (a round's buffer can take the net over), then the router mends
  those nets; up to three rounds.
- ``flow/almere_dei/sram_inputs.tcl`` lists the chip's SRAM inputs for both.

The chip has 690 diodes against 346 on release 2.0, and the late change 697 against 355; the chip's
cell area rose by 1,839 um2 (291,618 to 293,457 um2).

Runs
----

Two builds of the same sources:

1. A build folder copied from release 2.0's clean run (a build of 44f1181 whose partition and chip
   stages up to the clock tree have inputs of the same content), in which ``make`` redid the chip's stages
   from global route on and then the late change (``THREADS=8``), from 14:00 UTC. Its GDS went to the
   stricter deck at once (one thread each, about three hours), and its figures were recorded (below).
2. One ``make signoff THREADS=8 EDI_THREADS=8 RELEASE=1`` from a fresh clone of 515e3cf with an empty
   ``build/`` (a folder under the machine's cache), started at 14:08 UTC in one invocation, which built
   all three levels and ran each level's release run on its own files.

The clean run's chip databases are byte-identical to the first build's at every stage (``4_cts``,
``5_grt``, ``6_1_route``, ``6_route``, ``6_3_eco``, ``6_4_eco`` and ``6_final.odb``, ``cmp``), and its
partition's ``6_final.odb``, LEF and three Liberty views to release 2.0's. The late change's databases
(``6_1_eco``, ``6_2_eco``, ``6_3_revision`` and ``6_final.odb``), its netlist and DEF, and
``eco_patch.json`` are byte-identical too, and ``strmcmp`` finds no difference between the two builds'
chip GDS or between their late-change GDS (it fails, as it should, on the chip's GDS against the late
change's). The stricter deck's results on the first build's GDS therefore hold for the clean run's.

Chip stages in the first build
------------------------------

From the stage logs:

- ``5_grt``: 218 partition-edge diodes and 332 SRAM-input diodes placed; on the guides the repair's
  antenna step found 102 violations (100 on release 2.0), added jumpers and diodes and ended with none.
- ``6_1_route`` left 8 nets over the rule (after detailed routing); ``6_2_antenna`` inserted 20 diodes and
  then 1 and ended with 0 net violations.
- ``6_3_antenna``: round 1, 3 gates marked and 10 within 5%, 13 diodes; round 2, 1 marked, 1 diode;
  round 3, none. ``6_4_antenna``: none.
- The late change's ``6_2_antenna``: round 1, 7 gates marked and none within 5%, 7 diodes; round 2,
  none. The SRAM rule found no SRAM input without its diode in any round.

Both release 2.0 nets now carry a diode: ``net2336`` has ``sram_antenna_u_vout_buffer_u_ob0_u_macro_B_ADDR_8``
and ``obuf_data[36]`` has ``eco_antenna_4`` (read in the routed database).

Stricter antenna deck
---------------------

``make strict-antenna`` on the first build's chip GDS (``STRICT_DIR=build/strict_antenna_almere_dei``,
one thread, 15:40 to 18:56 UTC, 195 minutes)::

    STRICT_ANTENNA gates 0 (none), highest ratio 0.0, 0 with a diode
    STRICT_ANTENNA PASS (Ant.b allowed up to 220, other rules none)

On the late change's GDS (``STRICT_GDS=build/almere_dei_eco/6_final.gds
STRICT_DIR=build/strict_antenna_almere_dei_eco``, one thread, 16:02 to 19:16 UTC, 194 minutes)::

    STRICT_ANTENNA gates 0 (none), highest ratio 0.0, 0 with a diode
    STRICT_ANTENNA PASS (Ant.b allowed up to 220, other rules none)

Release 2.0's chip GDS had 4 gates at 200.3 and 200.4 and release 1.1's 18 gates up to 218.7. The
partition's GDS is release 2.0's, on which the deck marks none (:doc:`30_release_2v0`).

Recorded figures
----------------

The figures were recorded from the first build (``signoff run signoff/NAME.toml --only CHECKS --record
--out build/record_NAME``; the chip with ``size,placement,routing,power,slack,constrained,exceptions``
and then ``bench,power``, the late change with ``bench,size,placement,routing,power,slack,constrained,
exceptions``) and committed (7d09e50) before the clean run's chip stages ended; the clean clone was moved
on to that commit, which changes only ``runs/signoff.csv`` (no make rule reads it), before its chip and
late-change release runs started::

    almere_dei      figures: synth_cells=8699 cell_area_um2=2.9346e+05 wire_length_um=1.3593e+06 power_mw=39.616 setup_slack_ns=0.34723 hold_slack_ns=0.060184 timed_endpoints=14679 excepted_endpoints=9916
    almere_dei_eco  figures: bench_line_cycles=2258 synth_cells=8964 cell_area_um2=3.0055e+05 wire_length_um=1.4205e+06 power_mw=39.678 setup_slack_ns=0.24505 hold_slack_ns=0.052932 timed_endpoints=14925 excepted_endpoints=10114

(lines shortened to the figures that changed from release 2.0).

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
     - 61
     - pass (byte-identical to release 2.0's; slower beside the first build's runs)
   * - ``make edi-abstract EDI_ABSTRACT_SOURCE=6_final``
     - partition
     - 2
     - pass
   * - ``signoff run signoff/dei_edi.toml --release``
     - partition
     - 21
     - SIGNOFF PASS, 28 checks, release true, ``record`` 15 of 15
   * - ``make reset-x``
     - partition
     - 0.1
     - pass
   * - chip stages to ``6_final.odb``
     - chip
     - 45
     - pass
   * - ``make chip-final`` (GDS with seal ring and fill)
     - chip
     - 50
     - pass
   * - ``signoff run signoff/almere_dei.toml --release``
     - chip
     - 97
     - SIGNOFF PASS, 30 checks, release true, ``record`` 17 of 17
   * - ``make eco-rtl eco-final``
     - late change
     - 74
     - pass
   * - ``make eco-moved``
     - late change
     - 0.1
     - pass, 0 of 13,859 frozen standard cells moved, resized or removed, 538 added
   * - ``signoff run signoff/almere_dei_eco.toml --release``
     - late change
     - 95
     - SIGNOFF FAIL on ``electrical`` alone: 30 passed, ``frozen`` 7 of 7, ``record`` 17 of 17
   * - ``make flat-timing``, ``clock-insertion``, ``scan-shift``, ``utilisation``, ``spare-list``
     - chip
     - 5
     - pass
   * - ``make eco-checks``
     - late change
     - 7
     - pass

From 14:08 to 18:53 UTC, 4 hours 45 minutes, beside the first build's stages and the two decks.
``make signoff`` exited with an error, since the late change's release step failed (below); every other
step passed.

The chip's release run (the passing checks' lines folded into one list)::

    PASS  size, design, equiv, structure, crossings, placement (3 of 3), antenna, bench (17 of 17),
          parasitics (3 of 3), grid, electrical, slack (39 of 39), corners, coverage, constrained, clocks,
          sdc, exceptions, power, macros, routing, gatesim (24 of 24), rtl, ir, mutants, lvs (26 of 26),
          drc (3 of 3), levels, goals, record (17 of 17)
    SIGNOFF PASS almere_dei: 30 passed; not applicable: lock, frozen, rebuilt, faults

DRC took 5,793 s and LVS 3,256 s. Figures: 14,549 placed cells (14,205 on release 2.0: 332 SRAM-input
diodes and 12 more diodes of the repair and ECO rounds), 293,457 um2 of cells, 39.62 mW, IR drop 0.21%,
mutants 27 of 30 and 20 of 20 in control logic, coverage 100% of lines and branches. ``lock`` is not
applicable in a clone without the locked limits.

The project's checks in the same run (flat timing's lines shortened)::

    FLAT func slow setup: WNS 0.347 ns   hold: WNS 0.114 ns        FLAT func fast hold: WNS 0.047 ns
    FLAT shift slow setup: WNS 1.252 ns  hold: WNS 0.183 ns        FLAT shift fast hold: WNS 0.047 ns
    CLOCK insertion 3.332 ns at u_edi/u_correlator/pair_sum[280]$_DFFE_PN0P_/CLK (limit 3.50)
    CLOCK skew over the flops 0.485 ns, u_blender/out_orig[18]$_DFFE_PN0P_/CLK to u_edi/u_correlator/pair_sum[280]$_DFFE_PN0P_/CLK (limit 0.60)
    FIGURE scan_balance 962 to 973 flops, spread 1.1% (limit 10%) PASS
    UTILISATION cells 886530 um2 (partition 593073, chip 293457), SRAMs 2831775 um2, core 7770544 um2: 47.9% (target 48.0%)
    SPARES PASS build/dei_edi/reports/spares.txt: 16 clusters, 432 cells
    SPARES PASS build/almere_dei/reports/spares.txt: 10 clusters, 270 cells, REVISION 0x20

Every bit shifted through every chain (8,192 bits a chain, no mismatch). Utilisation is 47.85% (47.8%
on release 2.0) against the 48% target. The late change's checks (``make eco-checks``): flat timing passes in
both modes at both corners (setup +0.245 ns, hold +0.114 / +0.047 ns, shift +0.047 ns), clock insertion
3.332 ns and skew 0.469 ns, chains 962 to 1,012 flops (4.9%) with every bit shifted through, the reset
check and the five width runs pass, utilisation 47.9%, the via edit moves one Via1 in bit 0 alone
(``REVISION_VIA``), and the spare list passes with REVISION 0x21.

On the same build after the run: ``make flat-timing FLAT_CELLS=kit FLAT_DIR=build/flat_timing_kit`` (the
kit's Liberty 0.1.4, flat) passes everywhere: setup +0.289 ns, hold +0.075 ns at slow and +0.029 ns at
fast in functional mode, +0.013 ns in scan shift at the fast corner (release 2.0: +0.292, +0.029 and
+0.010 ns). ``make handoff``, ``make handoff-eco`` and ``make handoff-correlation`` on the same build:
every group is within its tolerance; the largest difference is +0.127 ns, at ``vout_p0[7]``'s hold at
the slow corner, at both the chip and the late change (0.126 ns on release 2.0).

Slack against release 2.0
-------------------------

``scripts/slack_compare.py`` on release 2.0's release reports (the clean run of 44f1181) and this build's
recording reports. Every check passes at both. The checks that lost more than 20 ps:

.. list-table:: Worst slack that moved by more than 20 ps, release 2.0 against 2.1, in ns
   :header-rows: 1

   * - level
     - check
     - mode, corner
     - 2.0
     - 2.1
     - change
   * - chip
     - setup (between registers)
     - func, slow
     - +1.090
     - +0.747
     - -0.343
   * - late change
     - setup (between registers)
     - func, slow
     - +0.915
     - +0.245
     - -0.670
   * - chip / late change
     - removal, ``rst_q`` to ``u_vout_fifo/wr_gray[3]``
     - func, slow / typical / fast
     - +1.633 / +0.918 / +0.525; +1.601 / +0.893 / +0.516
     - +1.533 / +0.856 / +0.495; +1.463 / +0.813 / +0.467
     - -0.100 / -0.063 / -0.030; -0.137 / -0.080 / -0.048
   * - chip / late change
     - recovery from ``spi_cs_n`` and, in shift, from ``rst_n``
     - func slow, typical; shift slow, typical, fast
     - +3.356, +3.571; +2.466, +6.092, +8.113
     - +3.316, +3.549; +2.414, +6.013, +8.067
     - -0.040, -0.022; -0.052, -0.078, -0.046 (late change up to -0.084)
   * - chip / late change
     - output setup, ``spi_miso``
     - shift, slow / typical / fast
     - +3.968 / +7.699 / +9.670
     - +3.902 / +7.661 / +9.650
     - -0.066 / -0.038 / -0.020

The late change's hold in shift at the fast corner, on an output-buffer SRAM's data input, went from
+0.071 to +0.053 ns (-0.018). The chip's output setup, the figure that bounds the core clock, is
+0.347 ns (+0.350 on 2.0), and the late change's +0.334 ns.

Why (each path reported from the two sign-off runs' own timing reports, stage by stage):

- Setup between registers. The path is ``u_blender/mid_pb[1]`` to ``u_blender/out_interp[10]`` on both
  levels. The ``out_interp`` flops stand about 900 um north of the blender's logic, beside the output
  buffer, on release 2.0 as on 2.1, and the last ``nand2_1`` drives that wire. On 2.1 the global-route
  repair, which ran on a placement that the 332 diodes had shifted by up to 18.7 um, put the long-wire
  buffer of ``u_blender/_0006_`` 400 um from its ``xor2_1`` driver (``wire5474`` at 1,822, 1,788 um),
  where release 2.0's stood beside it (``wire5475`` at 1,951, 1,387 um). That ``xor2_1`` now drives
  161 fF (1.21 ns). In the late change the router rerouted ``u_blender/_0000_``, the 900 um net, whose
  ``nand2_1`` then drives 283 fF against 238 fF in the chip (2.02 ns against 1.72 ns): -0.50 ns more.
- Removal on ``u_vout_fifo/wr_gray[3]``: the reset's fanout net from ``u_core_rst_sync/_8_`` carries
  257 fF against 285 fF, so the reset arrives 73 ps earlier, and the capture clock's north trunk
  (``clk_core_north_0``) drives 179 fF against 141 fF, 30 ps later.
- ``spi_miso`` output: ``u_spi/shift_out[15]`` drives 61 fF against 52 fF to the pad (+43 ps) and the
  pad's delay follows its slower input (+40 ps).
- Recovery from ``rst_n`` and ``spi_cs_n``: the reset fanout trees of the global-route repair, rebuilt on
  the shifted placement; not traced stage by stage.

The late change's release
-------------------------

``signoff run signoff/almere_dei_eco.toml --release`` in the clean run (95 minutes)::

    PASS  size, design, structure, equiv, bench (17 of 17), crossings, placement (3 of 3), antenna,
          parasitics (3 of 3), slack (39 of 39), corners, clocks, grid, constrained, sdc, exceptions,
          coverage, frozen (7 of 7), routing, power, gatesim (24 of 24), macros, rtl, ir, mutants,
          lvs (26 of 26), drc (3 of 3), levels, goals, record (17 of 17)
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_blender/out_interp[10]$_DFFE_PN0P_/D 2.624 ns (at most 2.507), ANTENNA_58/A 2.624 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: 3 pins over; worst u_blender/out_interp[10]$_DFFE_PN0P_/D 2.624 ns (at most 2.507), ANTENNA_58/A 2.624 ns (at most 2.507)
    SIGNOFF FAIL almere_dei_eco (not signed off): 30 passed; failed: electrical; not applicable: lock, rebuilt, faults

The net is the frozen ``u_blender/_0000_`` of the setup loss above: a ``nand2_1`` driving about 900 um
to ``out_interp[10]`` and the repair's diode ``ANTENNA_58`` beside it. In the chip it carries 238 fF and
sign-off's timing report reads 2.20 ns of slew at the flop; in the late change 283 fF and 2.62 ns. The
late change holds every frozen cell and net (``eco_timing.tcl`` marks them do-not-touch, and ``frozen``
allows no resize), so its repair could not mend the net, and its router rerouted it: the late change's
new ``u_reg_file`` logic (the ``cfg_cut_threshold`` registers' nets) and four of its seven antenna
diodes stand within about 60 um of the net's driver, and the late change's first round had 113 nets routed again. That the reroute comes from that congestion is
inferred from the places; the router's log was not read net by net. Release 2.0's late change read
251 fF and 2.33 ns there.

The recording run of the late change left ``electrical`` out (it is not among the recording checks),
so the miss showed only in the release run. It stands in ``signoff/pending``
(``almere_dei_eco:electrical``); with that row, ``signoff run --only electrical`` on the late change reads
OPEN. The fix is at the chip, where the net can be buffered: a repeater on the 900 um wire (or the
blender's output flops placed beside their logic) gives the frozen net the margin that the late change
cannot add. It needs the chip, the late change and both stricter decks run again (about five and a half hours here, decks included)
and was not started.


What was not run
----------------

- The late change's release does not pass (above); release 2.1's late change is not released.
- ``make signoff`` exited with an error for that step; the stricter deck ran on the first build's GDS,
  which ``strmcmp`` finds equal to the clean run's, not on the clean run's own files.
- The kit's Liberty 0.1.4 flat timing ran on the chip alone, not on the late change.
- The recovery losses from ``rst_n`` and ``spi_cs_n`` (up to 84 ps) were not traced stage by stage.
- The partition was not rebuilt apart from the clean run, whose partition is byte-identical to release
  2.0's; its stricter deck was not run again.
