Clean make signoff, and release 1.1
===================================

Three things were run on commit 5cd4e68, whose flow, constraints, sign-off configurations, RTL and
late-change patches are those of 042ddae (the commits between them changed the README, the integration
notes, the specification's text, run records and ``runs/signoff.csv``):

1. ``make signoff THREADS=8 EDI_THREADS=8`` in a fresh clone with an empty ``build/`` (a link to a new,
   empty cache folder), started at 20:58 UTC, in one invocation.
2. ``signoff run signoff/NAME.toml --release --out build/release/NAME`` at each level, at ``nice -n 10``
   beside the clean run, each from a fresh clone of 5cd4e68:

   - ``dei_edi`` and ``almere_dei`` on copies of release 1.0's second clean build, whose partition and
     chip the clean run of 5cd4e68 rebuilt byte for byte (below), the partition first, since the chip's
     release reads the partition's release report;
   - ``almere_dei_eco`` on a copy of this clean run's own three levels, taken as soon as its late change's
     GDS was written, with the partition's release report beside it.

3. The stricter antenna deck (``make strict-antenna``) on release 1.1's late-change GDS, and a trace of
   the gates that it marks (``make strict-antenna-trace``).

The clones had no locked copy of the limits beside them, so sign-off's ``lock`` check was not applicable
in any of these runs (it says "nothing was compared"). ``signoff run signoff/NAME.toml --only lock`` in
the working checkout of the same limits passed at all three levels (2, 2 and 1 items).

The partition and the frozen chip are release 1.0's
---------------------------------------------------

The clean run rebuilt the partition and the frozen chip the same as release 1.0's second clean build
(``runs/23_release.rst``)::

    6_final.odb, 6_final.def, dei_edi.lef, dei_edi_{slow,typ,fast}.lib (dei_edi)   identical bytes (md5sum)
    6_final.odb (almere_dei)                                                     identical bytes (md5sum)
    strmcmp 6_final.gds (dei_edi, almere_dei): exit 0, no difference reported

The late change's routed database, its netlist and its ECO cones equal those of the build of
:doc:`27_eco_scan` (``6_final.odb``, ``6_final.v``, ``eco_patch.json`` identical bytes; ``strmcmp`` of the
GDS exit 0), which the invariants patch therefore does not change. Against release 1.0's late change,
``strmcmp`` fails as it should ("Cell sg13g2_dfrbpq_1 is not present in layout a, but in b ... Instances
differ in cell almere_dei", exit 1): release 1.0's plain flops are scan flops now.

The clean make signoff
----------------------

Commit 5cd4e68, one invocation, from ``build/signoff_all/steps.log`` (times in minutes):

.. list-table::
   :header-rows: 1

   * - step
     - branch
     - minutes
     - result
   * - ``make edi-gds`` (synthesis to the filled GDS)
     - partition
     - 47
     - pass
   * - ``make edi-abstract EDI_ABSTRACT_SOURCE=6_final`` (one session a corner)
     - partition
     - 1
     - pass
   * - ``signoff run signoff/dei_edi.toml``
     - partition
     - 38
     - SIGNOFF PASS, 28 checks
   * - ``make reset-x``
     - partition
     - 0.1
     - pass
   * - chip stages to ``6_final.odb`` (two ECO rounds from the stage's own reports)
     - chip
     - 46
     - pass
   * - ``make chip-final`` (GDS with seal ring and fill)
     - chip
     - 49
     - pass
   * - ``signoff run signoff/almere_dei.toml``
     - chip
     - 107
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17
   * - ``make flat-timing``, ``clock-insertion``, ``scan-shift``, ``utilisation``
     - chip
     - 5
     - pass
   * - ``make eco-rtl eco-final`` (patches, synthesis, ECO stage with scan, antennas, GDS)
     - late change
     - 82
     - pass
   * - ``make eco-moved``
     - late change
     - 0.1
     - pass, 0 of 14,770 frozen cells changed, 519 added
   * - ``signoff run signoff/almere_dei_eco.toml``
     - late change
     - 97
     - SIGNOFF PASS, 31 checks, ``frozen`` 7 of 7, ``record`` 17 of 17
   * - ``make eco-checks`` (flat timing, clock, scan shift, reset, width runs, utilisation)
     - late change
     - 6
     - pass

From 20:58 to 01:37 UTC, 4 hours 40 minutes (4 hours 9 minutes for release 1.0's). The chip's and the late
change's sign-off ran side by side with the two release runs and the antenna deck below, which slowed
both.

The script's last line was ``== every step passed``.

The sign-off runs' verdicts, as the tool printed them::

    SIGNOFF PASS dei_edi: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS almere_dei: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS almere_dei_eco: 31 passed; not applicable: lock, rebuilt, faults

Against release 1.0's clean run, each level has one check fewer, ``lock``, for the reason above. The
late change's figures equalled those recorded from the build of :doc:`27_eco_scan` (``record`` 17 of
17); its synthesis, with the invariants patch, counts 8,944 cells against the 8,892 recorded::

    figures: bench_line_cycles=2258 synth_cells=8944 die_area_um2=1.218e+07 core_area_um2=7.7705e+06 cell_area_um2=3.0203e+05 wire_length_um=1.4232e+06 power_mw=38.214 period_ns=11.429 setup_slack_ns=0.26521 hold_slack_ns=0.062521 timed_endpoints=14878 exceptions=35 excepted_endpoints=10060 max_delays_ns=11.4 multicycles=3

The chip's are release 1.0's::

    figures: bench_line_cycles=2258 synth_cells=8677 die_area_um2=1.218e+07 core_area_um2=7.7705e+06 cell_area_um2=2.9511e+05 wire_length_um=1.3632e+06 power_mw=38.163 period_ns=11.429 setup_slack_ns=0.26529 hold_slack_ns=0.05043 timed_endpoints=14633 exceptions=35 excepted_endpoints=9864 max_delays_ns=11.4 multicycles=3

The project's checks on the chip gave release 1.0's figures::

    FLAT func slow setup: WNS 0.265 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT func slow hold: WNS 0.168 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT func fast hold: WNS 0.064 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT shift slow setup: WNS 1.954 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT shift fast hold: WNS 0.050 ns, TNS 0.000 ns, 0 endpoints violated
    CLOCK insertion 2.945 ns at u_blender/out_last$_DFFE_PN0P_/CLK (limit 3.50)
    CLOCK skew over the flops 0.478 ns, u_motion_detect/out_cdir[2]$_DFFE_PN0P_/CLK to u_blender/out_last$_DFFE_PN0P_/CLK (limit 0.60)
    FIGURE scan_balance 956 to 967 flops, spread 1.1% (limit 10%) PASS
    reset_x: PASS, spi_miso, vout_clk, vout_p0, vout_p1 known after reset
    UTILISATION cells 885589 um2 (partition 590480, chip 295109), SRAMs 2831775 um2, core 7770544 um2: 47.8% (target 48.0%)

and on the late change (``make eco-checks``, which ran in full here)::

    eco moved: 14770 frozen standard cells, 0 moved, 0 resized, 0 removed, 519 added
    FLAT func slow setup: WNS 0.265 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT func fast hold: WNS 0.065 ns, TNS 0.000 ns, 0 endpoints violated
    FLAT shift fast hold: WNS 0.063 ns, TNS 0.000 ns, 0 endpoints violated
    CLOCK insertion 2.960 ns at u_blender/out_last$_DFFE_PN0P_/CLK (limit 3.50)
    CLOCK skew over the flops 0.473 ns, u_history/part_bank[77]$_DFFE_PN0P_/CLK to u_blender/out_last$_DFFE_PN0P_/CLK (limit 0.60)
    FIGURE scan_balance 956 to 1004 flops, spread 4.8% (limit 10%) PASS
    reset_x: PASS, spi_miso, vout_clk, vout_p0, vout_p1 known after reset
    history_runs: PASS
    UTILISATION cells 892507 um2 (partition 590480, chip 302027), SRAMs 2831775 um2, core 7770544 um2: 47.9% (target 48.0%)

Every bit shifted through every chain of the late change's routed netlist, the 40 new scan flops in chain
1 included (8,192 bits a chain, no mismatch), and the five width runs passed on the patched RTL.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - level
     - build judged
     - verdict
     - minutes
     - notes
   * - ``dei_edi``
     - copy of release 1.0's second clean build, byte-identical to this run's partition
     - SIGNOFF PASS, 28 checks, release true
     - 21
     - setup +0.701 ns, hold +0.065 ns; ``record`` 15 of 15
   * - ``almere_dei``
     - the same copy, byte-identical to this run's chip
     - SIGNOFF PASS, 30 checks, release true
     - 106
     - mutants 27 of 30 (survivors 7, 19, 21), ``record`` 17 of 17, LVS 26 of 26, DRC 3 of 3
   * - ``almere_dei_eco``
     - copy of this run's three levels
     - not reached: the process was ended by the out-of-memory killer
     - 41 (ended)
     - see below

The chip's release, as the tool printed it::

    PASS  mutants      2 of 2 items passed, 1368 s
    PASS  ir           2 of 2 items passed, 2520 s
    PASS  lvs          26 of 26 items passed, 3518 s
    PASS  drc          3 of 3 items passed, 6368 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS almere_dei: 30 passed; not applicable: lock, frozen, rebuilt, faults

At 00:36 UTC the late change's release run, the chip's sign-off and the late change's sign-off ran side
by side, 12 to 13 GB each, with the antenna deck's 3 GB, and the machine's 48 GB ran out. The release
run's processes had been given the higher out-of-memory score, so that the clean run's would be spared,
and the kernel ended it ("Killed") after its mutant and IR checks had passed. The clean run lost no step.
A new release run takes about 95 minutes and would not have ended within this session's landing time,
so it was not started again. The late change's release therefore stands on the build of
:doc:`27_eco_scan`, run on commit 042ddae's patches, whose routed database, netlist and GDS are
byte-identical to this run's and whose synthesis netlist predates the invariants patch (8,892 cells
against 8,944, the same ECO cones): ``SIGNOFF PASS almere_dei_eco: 32 passed; not applicable: rebuilt,
faults``, release true, ``record`` 17 of 17. A release run on this clean build's own files is open
(``signoff/pending``).

Late change, release 1.0 against release 1.1
--------------------------------------------

.. list-table:: Late change, release 1.0's clean run (e6b38a6) against release 1.1's (5cd4e68), sign-off figures in ns unless stated
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - sign-off
     - PASS, 32 checks
     - PASS, 31 checks (``lock`` not applicable in the clone)
   * - frozen standard cells moved, resized, removed
     - 0 of 14,770
     - 0 of 14,770
   * - cells added
     - 530
     - 519
   * - setup, func slow: output / between registers
     - +0.265 / +0.529
     - +0.265 / +0.527
   * - hold, func slow / typical / fast
     - +0.168 / +0.121 / +0.076
     - +0.168 / +0.122 / +0.076
   * - setup, shift slow / fast
     - +1.892 / +7.857
     - +1.836 / +7.858
   * - hold, shift slow / typical / fast
     - +0.168 / +0.121 / +0.062
     - +0.169 / +0.122 / +0.063
   * - flat core_clk insertion / skew
     - 2.958 / 0.470
     - 2.960 / 0.473
   * - flat utilisation
     - 47.9%
     - 47.9% (892,507 um2 of cells)
   * - scan chains
     - 956 to 967 flops (1.1%); the 40 new registers on no chain
     - 956 to 1,004 flops (4.8%); the 40 new registers in chain 1
   * - registers without scan (shift simulation)
     - 40
     - 0
   * - mutants, all / control (sign-off)
     - 27 of 30 / 19 of 20
     - 27 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8%
   * - width runs at W = 8 modulo 128
     - 5 of 5 fail (assertion)
     - 5 of 5 pass
   * - power, typical, workload
     - 38.22 mW
     - 38.21 mW
   * - timed / excepted endpoints
     - 14,797 / 9,978
     - 14,878 / 10,060

Sign-off's worst slack for each check, mode and corner of the late change, release 1.0's clean build
(e6b38a6) against this clean run, made by ``scripts/slack_compare.py`` from the two runs' ``report.json``
(a positive change is more margin). Removal and shift setup lost up to 56 ps with the new scan segment and
its taps; every item passes.

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - 1.0 (ns)
     - 1.1 (ns)
     - change (ns)
     - 1.1: worst path
   * - hold
     - func
     - slow_1p08V_125C
     - +0.168 (pass)
     - +0.168 (pass)
     - +0.000
     - ``u_vout_format/k0_q$_DFF_PN0_/Q to u_vout_format/pend_k0$_DFFE_PN0P_/D``
   * - output_hold
     - func
     - slow_1p08V_125C
     - +1.944 (pass)
     - +1.945 (pass)
     - +0.000
     - ``u_vout_format/vout_p0[19]$_DFF_PN0_/Q to vout_p0[19]``
   * - output_setup
     - func
     - slow_1p08V_125C
     - +0.265 (pass)
     - +0.265 (pass)
     - -0.000
     - ``u_vout_format/vout_p0[7]$_DFF_PN0_/Q to vout_p0[7]``
   * - pulse_width
     - func
     - slow_1p08V_125C
     - +4.042 (pass)
     - +4.041 (pass)
     - -0.001
     - ``u_blender/out_orig[13]$_DFFE_PN0P_/CLK``
   * - recovery
     - func
     - slow_1p08V_125C
     - +2.378 (pass)
     - +2.388 (pass)
     - +0.009
     - ``spi_cs_n to u_spi/shift_in[10]$_DFF_PN0_/RESET_B``
   * - removal
     - func
     - slow_1p08V_125C
     - +1.514 (pass)
     - +1.471 (pass)
     - -0.043
     - ``u_vin_rst_sync/rst_q$_DFF_PN0_/Q to u_video_req_sync/q$_DFF_PN0_/RESET_B``
   * - setup
     - func
     - slow_1p08V_125C
     - +0.529 (pass)
     - +0.527 (pass)
     - -0.002
     - ``u_vout_buffer/u_ob3/u_macro/B_DOUT[0] to u_vout_format/vout_p1[0]$_DFF_PN0_/D``
   * - hold
     - func
     - typ_1p20V_25C
     - +0.121 (pass)
     - +0.122 (pass)
     - +0.000
     - ``u_vout_format/k0_q$_DFF_PN0_/Q to u_vout_format/pend_k0$_DFFE_PN0P_/D``
   * - output_hold
     - func
     - typ_1p20V_25C
     - +0.756 (pass)
     - +0.756 (pass)
     - +0.000
     - ``u_vout_format/vout_p0[19]$_DFF_PN0_/Q to vout_p0[19]``
   * - output_setup
     - func
     - typ_1p20V_25C
     - +2.397 (pass)
     - +2.397 (pass)
     - -0.000
     - ``u_vout_format/vout_p0[7]$_DFF_PN0_/Q to vout_p0[7]``
   * - pulse_width
     - func
     - typ_1p20V_25C
     - +4.365 (pass)
     - +4.365 (pass)
     - -0.001
     - ``u_blender/out_orig[13]$_DFFE_PN0P_/CLK``
   * - recovery
     - func
     - typ_1p20V_25C
     - +2.994 (pass)
     - +3.000 (pass)
     - +0.006
     - ``spi_cs_n to u_spi/shift_in[10]$_DFF_PN0_/RESET_B``
   * - removal
     - func
     - typ_1p20V_25C
     - +0.871 (pass)
     - +0.848 (pass)
     - -0.023
     - ``u_vin_rst_sync/rst_q$_DFF_PN0_/Q to u_video_req_sync/q$_DFF_PN0_/RESET_B``
   * - setup
     - func
     - typ_1p20V_25C
     - +2.585 (pass)
     - +2.585 (pass)
     - +0.000
     - ``pa_d[6] to u_vin_capture/blank_seen$_DFFE_PN0P_/SCD``
   * - hold
     - func
     - fast_1p32V_m40C
     - +0.076 (pass)
     - +0.076 (pass)
     - +0.001
     - ``u_blender/mid_yorig[8]$_DFFE_PN0P_/Q to u_blender/out_orig[18]$_DFFE_PN0P_/D``
   * - output_hold
     - func
     - fast_1p32V_m40C
     - +0.104 (pass)
     - +0.104 (pass)
     - +0.000
     - ``u_vout_format/vout_p1[1]$_DFF_PN0_/Q to vout_p1[1]``
   * - output_setup
     - func
     - fast_1p32V_m40C
     - +3.580 (pass)
     - +3.580 (pass)
     - -0.000
     - ``u_vout_format/vout_p0[7]$_DFF_PN0_/Q to vout_p0[7]``
   * - pulse_width
     - func
     - fast_1p32V_m40C
     - +4.606 (pass)
     - +4.606 (pass)
     - -0.000
     - ``u_blender/out_orig[13]$_DFFE_PN0P_/CLK``
   * - recovery
     - func
     - fast_1p32V_m40C
     - +3.402 (pass)
     - +3.406 (pass)
     - +0.003
     - ``spi_cs_n to u_spi/shift_in[10]$_DFF_PN0_/RESET_B``
   * - removal
     - func
     - fast_1p32V_m40C
     - +0.509 (pass)
     - +0.497 (pass)
     - -0.012
     - ``u_vin_rst_sync/rst_q$_DFF_PN0_/Q to u_video_req_sync/q$_DFF_PN0_/RESET_B``
   * - setup
     - func
     - fast_1p32V_m40C
     - +3.015 (pass)
     - +3.015 (pass)
     - +0.000
     - ``pa_d[6] to u_vin_capture/blank_seen$_DFFE_PN0P_/SCD``
   * - hold
     - shift
     - slow_1p08V_125C
     - +0.168 (pass)
     - +0.169 (pass)
     - +0.000
     - ``u_vout_format/k0_q$_DFF_PN0_/Q to u_vout_format/pend_k0$_DFFE_PN0P_/D``
   * - output_hold
     - shift
     - slow_1p08V_125C
     - +6.662 (pass)
     - +6.662 (pass)
     - -0.000
     - ``core_clk to vout_clk``
   * - output_setup
     - shift
     - slow_1p08V_125C
     - +4.267 (pass)
     - +4.273 (pass)
     - +0.006
     - ``u_spi/shift_out[15]$_DFF_NN0_/Q to spi_miso``
   * - pulse_width
     - shift
     - slow_1p08V_125C
     - +23.328 (pass)
     - +23.327 (pass)
     - -0.001
     - ``u_blender/out_orig[13]$_DFFE_PN0P_/CLK``
   * - recovery
     - shift
     - slow_1p08V_125C
     - +3.050 (pass)
     - +3.085 (pass)
     - +0.036
     - ``rst_n to u_blender/out_orig[19]$_DFFE_PN0P_/RESET_B``
   * - setup
     - shift
     - slow_1p08V_125C
     - +1.892 (pass)
     - +1.836 (pass)
     - -0.056
     - ``rst_n to u_vout_fifo/_2353_/GATE``
   * - hold
     - shift
     - typ_1p20V_25C
     - +0.121 (pass)
     - +0.122 (pass)
     - +0.000
     - ``u_vout_format/k0_q$_DFF_PN0_/Q to u_vout_format/pend_k0$_DFFE_PN0P_/D``
   * - output_hold
     - shift
     - typ_1p20V_25C
     - +4.140 (pass)
     - +4.140 (pass)
     - +0.000
     - ``core_clk to vout_clk``
   * - output_setup
     - shift
     - typ_1p20V_25C
     - +7.899 (pass)
     - +7.904 (pass)
     - +0.006
     - ``u_spi/shift_out[15]$_DFF_NN0_/Q to spi_miso``
   * - pulse_width
     - shift
     - typ_1p20V_25C
     - +23.636 (pass)
     - +23.636 (pass)
     - +0.000
     - ``u_vin_capture/pa_q[5]$_DFF_PN0_/CLK``
   * - recovery
     - shift
     - typ_1p20V_25C
     - +6.531 (pass)
     - +6.551 (pass)
     - +0.019
     - ``rst_n to u_blender/out_orig[2]$_DFFE_PN0P_/RESET_B``
   * - setup
     - shift
     - typ_1p20V_25C
     - +5.862 (pass)
     - +5.830 (pass)
     - -0.032
     - ``rst_n to u_vout_fifo/_2353_/GATE``
   * - hold
     - shift
     - fast_1p32V_m40C
     - +0.062 (pass)
     - +0.063 (pass)
     - +0.001
     - ``u_blender/mid_yorig[2]$_DFFE_PN0P_/Q to u_blender/out_interp[4]$_DFFE_PN0P_/SCD``
   * - output_hold
     - shift
     - fast_1p32V_m40C
     - +2.882 (pass)
     - +2.882 (pass)
     - +0.000
     - ``core_clk to vout_clk``
   * - output_setup
     - shift
     - fast_1p32V_m40C
     - +9.818 (pass)
     - +9.822 (pass)
     - +0.004
     - ``u_spi/shift_out[15]$_DFF_NN0_/Q to spi_miso``
   * - pulse_width
     - shift
     - fast_1p32V_m40C
     - +23.892 (pass)
     - +23.891 (pass)
     - -0.001
     - ``u_blender/out_orig[13]$_DFFE_PN0P_/CLK``
   * - recovery
     - shift
     - fast_1p32V_m40C
     - +8.426 (pass)
     - +8.437 (pass)
     - +0.011
     - ``rst_n to u_vout_format/pend_cnt[7]$_DFFE_PN0P_/RESET_B``
   * - setup
     - shift
     - fast_1p32V_m40C
     - +7.857 (pass)
     - +7.858 (pass)
     - +0.001
     - ``rst_n to u_vout_fifo/_2353_/GATE``


The stricter antenna deck on release 1.1
----------------------------------------

``make strict-antenna STRICT_GDS=build/almere_dei_eco/6_final.gds`` on release 1.1's late-change GDS (that
of :doc:`27_eco_scan`, identical to this clean run's) took 206 minutes on one thread, beside the runs
above::

    STRICT_ANTENNA rule Ant.b_Metal3: 6 markers, highest ratio 218.7
    STRICT_ANTENNA rule Ant.b_Metal4: 18 markers, highest ratio 218.7
    STRICT_ANTENNA rule Ant.b_Metal5: 18 markers, highest ratio 218.7
    STRICT_ANTENNA rule Ant.b_TopMetal1: 18 markers, highest ratio 218.7
    STRICT_ANTENNA rule Ant.b_TopMetal2: 18 markers, highest ratio 218.7
    STRICT_ANTENNA gates 18 (dei_edi 18), highest ratio 218.7, 0 with a diode
    STRICT_ANTENNA PASS (Ant.b allowed up to 220, other rules none)

The gates are the 18 of release 1.0's chip, at the same places (``points.txt`` of both reports agree). The
late change's new cells add none. ``make strict-antenna-trace`` (``scripts/strict_antenna_points.py`` and
``scripts/strict_antenna_trace.tcl``) finds the instance that holds each marked gate in the partition's
routed database and counts the input nets of that instance that reach a partition pin::

    TRACE gate 325.478 762.600 ratio 218.7 in u_line_store/u_ls0/u_macro (RM_IHPSG13_1P_1024x64_c2_bm_bist): 286 input nets, 0 reach a pin
    TRACE gate 662.175 1040.460 ratio 200.3 in u_line_store/_1269_ (sg13g2_nand2_1): 2 input nets, 0 reach a pin
    TRACE gate 664.095 1040.460 ratio 200.3 in u_line_store/_1283_ (sg13g2_nand2_1): 2 input nets, 0 reach a pin
    TRACE gate 755.930 1237.390 ratio 211.8 in u_line_store/u_ls2/u_macro (RM_IHPSG13_1P_1024x64_c2_bm_bist): 286 input nets, 0 reach a pin
    TRACE gate 778.880 299.257 ratio 210.8 in u_line_store/u_ls1/u_macro (RM_IHPSG13_1P_1024x64_c2_bm_bist): 286 input nets, 0 reach a pin
    TRACE gate 1343.130 908.240 ratio 202.7 in u_interp/_563_ (sg13g2_a22oi_1): 4 input nets, 0 reach a pin
    TRACE dei_edi: 18 gates, 0 instances with an input net on a pin, 0 gates in no instance

(one line of each instance shown; the other gates lie in the same instances.) Twelve gates lie within the
outlines of the three line-store SRAMs, four in two ``nand2`` cells and two in one ``a22oi`` of the
partition. No input net of any of those instances reaches the partition's edge, so none of these gates
takes antenna area from the chip's wiring: they are the partition's own, where the kit's deck as shipped
counts a diode that only a higher metal joins. Which of an SRAM's 286 input nets, or which net inside the
SRAM, holds its gates was not traced. The trace fails on a point that no instance holds (seen on the
points moved 5,000 um east: "18 gates in no instance", exit 1) and the points script on a marker whose
polygon does not parse (exit 1). The same trace on release 1.0's report gives the same lines.

Not run
-------

- The late change's ``signoff run --release`` on this clean build's own files (above).
- ``lock`` in the clean clones (not applicable there; it passed in the working checkout).
- ``make handoff``, ``handoff-eco`` and ``handoff-compare`` were not rerun on this build; they ran on the
  build of :doc:`27_eco_scan`, whose databases are identical.
- The kit's Liberty 0.1.4 check was not rerun; its figures in :doc:`27_eco_scan` are from the same layout.
- No test patterns were generated for the new scan flops.
