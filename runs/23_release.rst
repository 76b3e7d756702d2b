Second clean make signoff, and release 1.0
==========================================

Two things were run on commit e6b38a6, whose flow, constraints, sign-off configurations and RTL are those
of 661c942 (the commits between them changed run records, the README, the partition's extra bench and
the stricter antenna script):

1. ``make signoff THREADS=8 EDI_THREADS=8`` in a fresh clone with an empty ``build/`` (a link to a new,
   empty cache folder), started at 08:27 UTC, in one invocation.
2. ``signoff run signoff/NAME.toml --release --out build/release/NAME`` at each level, on the build folder
   of the clean ``make signoff`` of 661c942 (:doc:`21_clean_make_signoff`), whose figures had been
   recorded after that run. The partition's release ran first, since the chip's release reads the
   partition's report from the same folder.

Both ran side by side on the 15-core machine, the releases at a lower priority (``nice -n 10``).

The two builds are one layout
-----------------------------

The second clean build came out the same as the first at every level. The routed databases and DEFs are
byte-identical (``md5sum``), and KLayout's ``strmcmp`` finds no difference object by object between the
two builds' GDS files. The GDS files differ only in their time stamps::

    6_final.odb, 6_final.def (dei_edi)             identical bytes
    6_final.odb (almere_dei, almere_dei_eco)       identical bytes
    dei_edi.lef, dei_edi_{slow,typ,fast}.lib       identical bytes
    strmcmp 6_final.gds (dei_edi, almere_dei, almere_dei_eco): exit 0, no difference reported

``strmcmp`` was seen to fail on a pair that differs (the partition's GDS before and after its metal fill:
"Layer 50/22 is not present in layout a, but in b ... Layouts differ", exit 1).

So the release runs judged the layout that the second clean ``make signoff`` built, and that run's own
sign-off compared its figures with those recorded from the first.

The clean make signoff
----------------------

Commit e6b38a6, one invocation, 08:27 to 12:36 UTC (4 hours 9 minutes), from ``build/signoff_all/steps.log``.

.. list-table::
   :header-rows: 1

   * - step
     - branch
     - minutes
     - result
   * - ``make edi-gds`` (synthesis to the filled GDS)
     - partition
     - 40
     - pass
   * - ``make edi-abstract EDI_ABSTRACT_SOURCE=6_final`` (one session a corner)
     - partition
     - 1
     - pass
   * - ``signoff run signoff/dei_edi.toml``
     - partition
     - 38
     - SIGNOFF PASS, 29 checks
   * - ``make reset-x``
     - partition
     - 0.1
     - pass
   * - chip stages to ``6_final.odb`` (two ECO rounds from the stage's own reports)
     - chip
     - 49
     - pass
   * - ``make chip-final`` (GDS with seal ring and fill)
     - chip
     - 38
     - pass
   * - ``signoff run signoff/almere_dei.toml``
     - chip
     - 95
     - SIGNOFF PASS, 31 checks, ``record`` 17 of 17
   * - ``make flat-timing``, ``clock-insertion``, ``scan-shift``, ``utilisation``
     - chip
     - 5
     - pass
   * - ``make eco-rtl eco-final`` (ECO stage, repair round, antennas, GDS)
     - late change
     - 61
     - pass
   * - ``make eco-moved``
     - late change
     - 0.1
     - pass, 0 of 14,770 frozen cells changed, 530 added
   * - ``signoff run signoff/almere_dei_eco.toml``
     - late change
     - 92
     - SIGNOFF PASS, 32 checks, ``frozen`` 7 of 7, ``record`` 17 of 17
   * - ``make eco-checks``
     - late change
     - 5
     - pass

The script's last line was ``== every step passed``.

The sign-off runs' verdicts, as the tool printed them::

    SIGNOFF PASS dei_edi: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS almere_dei: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS almere_dei_eco: 32 passed; not applicable: rebuilt, faults

The chip's figures equalled those recorded from the first clean run (``record`` 17 of 17, among them
``excepted_endpoints=9864``)::

    figures: bench_line_cycles=2258 synth_cells=8677 die_area_um2=1.218e+07 core_area_um2=7.7705e+06 cell_area_um2=2.9511e+05 wire_length_um=1.3632e+06 power_mw=38.163 period_ns=11.429 setup_slack_ns=0.26529 hold_slack_ns=0.05043 timed_endpoints=14633 exceptions=35 excepted_endpoints=9864 max_delays_ns=11.4 multicycles=3

The project's checks on the chip::

    FLAT func slow setup: WNS 0.265 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT func slow hold: WNS 0.168 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT func fast hold: WNS 0.064 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT shift slow setup: WNS 1.954 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT shift fast hold: WNS 0.050 ns, TNS 0.000 ns, 0 endpoints violated
    CLOCK insertion 2.945 ns at u_blender/out_last$_DFFE_PN0P_/CLK (limit 3.50)
    CLOCK skew over the flops 0.478 ns, u_motion_detect/out_cdir[2]$_DFFE_PN0P_/CLK to u_blender/out_last$_DFFE_PN0P_/CLK (limit 0.60)
    FIGURE scan_balance 956 to 967 flops, spread 1.1% (limit 10%) PASS
    UTILISATION cells 885589 um2 (partition 590480, chip 295109), SRAMs 2831775 um2, core 7770544 um2: 47.8% (target 48.0%)

and on the late change::

    eco moved: 14770 frozen standard cells, 0 moved, 0 resized, 0 removed, 530 added
    FLAT func slow setup: WNS 0.265 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT func fast hold: WNS 0.065 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT shift fast hold: WNS 0.062 ns, TNS 0.000 ns, 0 endpoints violated
    CLOCK insertion 2.958 ns at u_blender/out_last$_DFFE_PN0P_/CLK (limit 3.50)
    CLOCK skew over the flops 0.470 ns, u_history/part_bank[77]$_DFFE_PN0P_/CLK to u_blender/out_last$_DFFE_PN0P_/CLK (limit 0.60)
    UTILISATION cells 892115 um2 (partition 590480, chip 301635), SRAMs 2831775 um2, core 7770544 um2: 47.9% (target 48.0%)

.. list-table:: Before and after, chip (ns unless stated)
   :header-rows: 1

   * - figure
     - first clean run (661c942)
     - second clean run (e6b38a6)
   * - sign-off verdict
     - FAIL on ``record`` (excepted endpoints 9,864 against 9,868)
     - PASS, ``record`` 17 of 17
   * - late change's verdict
     - FAIL on ``record`` (9,978 against 9,982)
     - PASS, ``record`` 17 of 17
   * - invocations of ``make signoff``
     - three (two make faults fixed between them)
     - one
   * - wall time of the last invocation
     - not comparable: the partition and the chip's stages had been built by the invocations before it
     - 4 hours 9 minutes, from an empty ``build/``
   * - setup / hold, slow; hold fast; shift hold fast
     - +0.265 / +0.168; +0.064; +0.050
     - the same (same layout)
   * - project's checks
     - pass
     - pass, the same figures

Release runs
------------

Each release run gave SIGNOFF PASS (``report.json``: verdict PASS, release true, nothing left unrun).
At a release the partition's extra bench does not count, and the chip's DRC leaves out the kit's extra
rules (over 10,000 cells), as sign-off's help says.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - minutes
     - setup / hold (ns)
     - mutants, all / control
     - other figures
   * - ``dei_edi``
     - SIGNOFF PASS, 29 checks
     - 21
     - +0.701 / +0.065
     - 28 of 30 / 18 of 20 (the extra bench does not count)
     - 13.7 mW, IR drop 0.04%, coverage 100% / 100%
   * - ``almere_dei``
     - SIGNOFF PASS, 31 checks
     - 98
     - +0.265 / +0.050 (shift fast)
     - 27 of 30 / 20 of 20
     - 38.16 mW, IR drop 0.20%, DRC clean, LVS 26 of 26, record 17 of 17
   * - ``almere_dei_eco``
     - SIGNOFF PASS, 32 checks
     - 100
     - +0.265 / +0.062 (shift fast)
     - 27 of 30 / 19 of 20
     - 38.22 mW, IR drop 0.20%, ``frozen`` 7 of 7, coverage 100% / 99.8%

The chip's release, as the tool printed it::

    PASS  mutants      2 of 2 items passed, 1576 s
            note: survivor 7 (all): rtl/vout_fifo.sv:100: u_vout_fifo.wr_run stuck at 1 in 'wr_open <= 1'b0;', in the logic of u_vout_fifo.wr_open
            note: survivor 19 (all): rtl/almere_dei.sv:256: 'core_reset || vin_rd_stop' stuck at 0, in the logic of u_core_dp_rst_sync.hold
            note: survivor 21 (all): rtl/synchronizer.sv:13: u_vin_fifo.u_wr_sync.q[3] stuck at 0 (Yosys's $aldff, pin Q, bit 3 of 7)
    PASS  lvs          26 of 26 items passed, 3632 s
    PASS  drc          3 of 3 items passed, 5909 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_line_cycles=2258 synth_cells=8677 die_area_um2=1.218e+07 core_area_um2=7.7705e+06 cell_area_um2=2.9511e+05 wire_length_um=1.3632e+06 power_mw=38.163 period_ns=11.429 setup_slack_ns=0.26529 hold_slack_ns=0.05043 timed_endpoints=14633 exceptions=35 excepted_endpoints=9864 max_delays_ns=11.4 multicycles=3
    SIGNOFF PASS almere_dei: 31 passed; not applicable: frozen, rebuilt, faults

The late change's::

    PASS  frozen       7 of 7 items passed, 486 s
            note: clock_tree: frozen.except allows 47 changes
            note: survivor 95 (control): .../eco/src/rtl/vout_format.sv:89: u_vout_format.start_q stuck at 1 as the condition of 'if (start_q) begin', in the logic of u_vout_format.pend_fld
    figures: bench_line_cycles=2258 synth_cells=8892 die_area_um2=1.218e+07 core_area_um2=7.7705e+06 cell_area_um2=3.0163e+05 wire_length_um=1.4137e+06 power_mw=38.217 period_ns=11.429 setup_slack_ns=0.26526 hold_slack_ns=0.062 timed_endpoints=14797 exceptions=35 excepted_endpoints=9978 max_delays_ns=11.4 multicycles=3
    SIGNOFF PASS almere_dei_eco: 32 passed; not applicable: rebuilt, faults

The chip's and the partition's survivors are those of :doc:`13_mutants`, with the reasons given there.
The late change's control survivor 95 also survived in :doc:`21_clean_make_signoff`, and no reason for it
had been written down. Read from the patched ``vout_format.sv``, the mutant loads ``pend_fld`` from
``fld_q`` on every cycle instead of at ``start_q``; ``pend_fld`` then differs from the captured value only
if the field bit changes between a line start and the start of its output pair. That reading was not
checked by a run, and no survivor was given a new test here.

The four excepted endpoints of the first clean run
--------------------------------------------------

The first clean run failed ``record`` by four endpoints under exceptions against the layout whose stages
had been run one at a time (78073f7). Sign-off's audit of the scan-shift exceptions at the slow corner
(``timing/shift/slow_1p08V_125C/audit.tsv``) was compared between that layout's sign-off and this
release. The timed endpoints differ by name only in antenna diodes and buffers that were numbered anew,
and in count by two ``eco_antenna_*`` diode pins: the hand-run layout had four diodes from the ECO stage's
antenna repair on timed nets in scan shift, this layout has two (``eco_antenna_10`` on
``u_history/net7006`` and ``eco_antenna_11`` on ``u_vout_buffer/net7038``). Sign-off counts a diode's pin
as an endpoint, and the ``set_max_delay`` and ``set_false_path -hold`` on ``rst_n`` each covered 2,327
endpoints there and 2,325 here: two pins under two exceptions are the four. That the two missing diodes
sat on nets reached from ``rst_n`` follows from those counts; the old layout's diode nets were not read.

Stricter antenna deck on the 3,490 um layout
--------------------------------------------

``make strict-antenna`` (``scripts/strict_antenna.sh``, the kit's antenna deck with a diode counted only
on the layers where it is already joined, :doc:`17_strict_antenna`) was run on the chip GDS of the first
clean build (the same layout, as above), on one thread at low priority. KLayout took 177 minutes, and the
summary read::

    STRICT_ANTENNA rule Ant.b_Metal3: 6 markers, highest ratio 218.7
    STRICT_ANTENNA rule Ant.b_Metal4: 18 markers, highest ratio 218.7
    STRICT_ANTENNA rule Ant.b_Metal5: 18 markers, highest ratio 218.7
    STRICT_ANTENNA rule Ant.b_TopMetal1: 18 markers, highest ratio 218.7
    STRICT_ANTENNA rule Ant.b_TopMetal2: 18 markers, highest ratio 218.7
    STRICT_ANTENNA gates 18 (dei_edi 18), highest ratio 218.7, 0 with a diode
    STRICT_ANTENNA PASS (Ant.b allowed up to 220, other rules none)

All 18 gates lie in the partition's cell, in pairs that share their ratios (nine nets, by the report's
values), none has a diode, and none is over a ratio of 220 against the limit of 200, which sign-off's
notes for the kit allow to stand. No rule other than Ant.b has a marker, and no marker lies in the chip's
own cells or the pads. Whether the nine nets cross the partition's edge was not traced. The first layout
had 30 such gates at ratios from 200 to 219 (:doc:`17_strict_antenna`). The deck's report is in the build
folder and was not committed.

The kit's cell Liberty on the released layout
---------------------------------------------

Both levels are built and signed off on the flow platform's standard-cell Liberty (revision 0.1.3). Flat
timing was run once more on the released layout with the kit's revision 0.1.4 (``make flat-timing
FLAT_CELLS=kit FLAT_DIR=build/flat_timing_kit``, in the second clean run's build folder, on sign-off's
parasitics). Every mode and corner passed; the platform's views give the figures on the right::

    FLAT func slow setup: WNS 0.199 ns, TNS 0.000 ns, 0 endpoints violated      (platform: 0.265)
    FLAT func slow hold: WNS 0.113 ns, TNS 0.000 ns, 0 endpoints violated       (platform: 0.168)
    FLAT func fast hold: WNS 0.033 ns, TNS 0.000 ns, 0 endpoints violated       (platform: 0.064)
    FLAT shift slow setup: WNS 1.880 ns, TNS 0.000 ns, 0 endpoints violated     (platform: 1.954)
    FLAT shift fast hold: WNS 0.014 ns, TNS 0.000 ns, 0 endpoints violated      (platform: 0.050)

The layout of 78073f7 had missed hold by 19 ps in scan shift at the fast corner on the kit's revision
(:doc:`22_partition_bench_kit_views`); the released layout keeps 14 ps there.
