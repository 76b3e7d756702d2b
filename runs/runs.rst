Runs
====

Each row is a run that decided something. Timing is at the slow corner (slow_1p08V_125C) with 5% derates and
the full uncertainty, with ideal clocks at placement and propagated clocks after the tree. Hold after the tree
is the worse of the slow and fast corners. Utilisation is the level's own (cells and SRAMs over its core).
Overflow is the global router's total. DRC counts are sign-off's, on each level's GDS with its fill, and
hold after an ECO is sign-off's on its extraction.

The released layout (release 1.0) is the one that a clean ``make signoff`` builds: runs 21 and 23 built it
twice from an empty build folder, with the same result, and run 23 signed it off and released it at every
level. Release 1.1 changes only the late change (runs 24 to 27); its clean ``make signoff`` (run 28)
rebuilt the partition and the chip byte for byte and the late change as run 27 built it, and signed each
off.

Release 2.0 is revision B of the base (runs 29 and 30): spare clusters, the REVISION register, antenna
protection at the line stores, partition views from sign-off's extraction and chip models that time the
video outputs. Its clean ``make signoff RELEASE=1`` (run 30) built all three levels and released each.
Release 2.1 (run 31) gives the chip the partition's two antenna rules (a diode at every signal-driven
SRAM input and at every gate within 5% of its limit); its clean ``make signoff RELEASE=1`` rebuilt the
chip and the late change from global route on, with the partition byte for byte as in run 30; its late
change's release failed on one frozen net's slew. Release 2.2 (run 32) changes only the late change's
second round, which buffers a frozen net that the late change's reroute takes over its slew limit; its
clean ``make signoff RELEASE=1`` rebuilt the partition and the chip byte for byte as in run 31. Run 33
measures the grid's electromigration on release 2.2 and makes the first builds of revision C, which is
not released yet. Run 34 rebuilds revision C with the history mend from an empty build folder; its chip
and late change missed setup on one crossing path, and run 35 rebuilds both from the chip's first ECO
round on that build with the ECO stage's long-wire buffers, setup kept by its hold repair and a third
round. Run 36 rebuilds the chip's ECO rounds and the late change on run 35's build so that the late change
fits the 48.0% utilisation target.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - utilisation
   * - :doc:`01_edi_first_place`
     - dei_edi
     - d6b1c3f
     - placement
     - +1.77
     - 0
     - -0.36 (before the tree)
     - not run
     - not run
     - 27,249
     - 64.1%
   * - :doc:`02_supply_check`
     - dei_edi
     - af0de49
     - placement
     - +1.77
     - 0
     - -0.36 (before the tree)
     - not run
     - not run
     - 27,249
     - 64.1%
   * - :doc:`02_supply_check`
     - almere_dei
     - af0de49
     - placement
     - +0.22
     - 0
     - not reported
     - not run
     - not run
     - 11,888
     - 60% (partition as a macro)
   * - :doc:`04_edi_cts_grt`
     - dei_edi
     - 7b134f1 (uncommitted scripts)
     - clock tree
     - +1.30
     - 0
     - +0.10 (fast)
     - not run
     - not run
     - 31,280
     - 69%
   * - :doc:`04_edi_cts_grt`
     - dei_edi
     - 7b134f1 (uncommitted scripts)
     - global route (failed, GRT-0116)
     - not reached
     - not reached
     - not reached
     - 6,305
     - not run
     - 31,280
     - 69%
   * - :doc:`07_flat_timing`
     - both levels, flat
     - 86b13ea (databases of 5337e06)
     - placement
     - +0.14
     - 0
     - -0.37 (before the tree)
     - not run
     - not run
     - 39,570 (pad ring included)
     - not measured
   * - :doc:`06_scan_shift`
     - both levels, shift simulation
     - 9784404 (netlists of 5337e06)
     - placement
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 7,691 scan flops in 8 chains
     - not measured
   * - :doc:`07_flat_timing`
     - both levels, flat
     - f5e643e (partition tree of 08f6615, chip tree uncommitted)
     - clock tree
     - -0.15
     - -0.29
     - -1.52 (slow), out of the partition
     - not run
     - not run
     - 43,977 (pad ring included)
     - not measured
   * - :doc:`05_coverage`
     - almere_dei, dei_edi
     - 207692d
     - RTL (bench, coverage, mutants)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`07_flat_timing`
     - both levels, flat
     - 1250f1e (partition 4d63bb3, chip 4003619 with uncommitted route changes)
     - both levels routed
     - +0.48
     - 0
     - -2.37 (slow, chip video inputs)
     - not run
     - not run
     - 45,272 (pad ring included)
     - not measured
   * - :doc:`06_scan_shift`
     - both levels, shift simulation
     - cefa1e6 (partition of 4d63bb3)
     - routed (both ``6_final.v``)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 7,691 scan flops in 8 chains
     - not measured
   * - :doc:`08_edi_clock_tree`
     - dei_edi
     - 08f6615
     - clock tree
     - +0.94
     - 0
     - +0.10 (fast)
     - not run
     - not run
     - about 29,900 (no fill)
     - 67%
   * - :doc:`08_edi_clock_tree`
     - dei_edi
     - d946b4e
     - global route
     - +1.41
     - 0
     - +0.07 (fast)
     - 21
     - not run
     - about 29,900 (no fill)
     - 67%
   * - :doc:`09_edi_route_signoff`
     - dei_edi
     - 4d63bb3
     - GDS, full sign-off
     - +1.78 (own extraction)
     - 0
     - -0.006 (fast, sign-off)
     - 21
     - 0 router markers
     - about 29,900 (no fill)
     - 67%
   * - :doc:`10_chip_route_signoff`
     - almere_dei
     - 189bef4
     - GDS, full sign-off
     - +0.017 (sign-off)
     - 0
     - -0.023 (fast, video outputs)
     - 0
     - 3,072 (back end), density not finished
     - about 15,200 (no fill)
     - 60.9%
   * - :doc:`09_edi_route_signoff`
     - dei_edi
     - c0df907
     - GDS after ECO, sign-off PASS
     - +0.70 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 41
     - 0 router markers, DRC and LVS clean
     - 29,886 (no fill)
     - 67%
   * - :doc:`11_final_checks`
     - both levels, flat
     - c0df907 (chip of 03b99cd)
     - both routed
     - +0.150
     - 0
     - -0.022 (fast, video outputs); -0.132 (shift, fast)
     - not run
     - not run
     - 6,751 flops on core_clk
     - 51.1% flat
   * - :doc:`12_chip_eco_signoff`
     - almere_dei
     - 96a4f30
     - GDS after six ECO rounds, full sign-off
     - +0.081 (sign-off)
     - 0
     - +0.045 (slow), +0.069 (fast)
     - 0
     - back end, front end and wells clean; density windows in the partition; LVS clean
     - 15,706 (no fill)
     - 51.2% flat
   * - :doc:`12_chip_eco_signoff`
     - both levels, flat
     - 96a4f30
     - both routed
     - -0.050 (a chip path)
     - -0.054
     - -0.001 (slow, ``pa_q[7]``)
     - not run
     - not run
     - 6,751 flops on core_clk
     - 51.2% flat
   * - :doc:`13_mutants`
     - almere_dei, dei_edi
     - fd64227 (bench and cases of the commit that adds this record)
     - RTL (bench, mutants)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`14_metal_fill`
     - dei_edi
     - dbb5404
     - GDS with fill, sign-off PASS
     - +0.701
     - 0
     - +0.065
     - 0
     - 0
     - 25,433 (synthesis)
     - as in 09_edi_route_signoff
   * - :doc:`14_metal_fill`
     - almere_dei
     - b80ebd6
     - GDS with both levels' fill, all 30 checks pass (verdict FAIL on a stale pending row)
     - +0.081
     - 0
     - +0.045
     - 0
     - 0 (Pad.fR noted)
     - 15,706 (no fill)
     - 51.2% flat
   * - :doc:`14_metal_fill`
     - almere_dei
     - 0d74b22
     - GDS with both levels' fill, SIGNOFF PASS
     - +0.081
     - 0
     - +0.045
     - 0
     - 0 (Pad.fR noted)
     - 15,706 (no fill)
     - 51.2% flat
   * - :doc:`16_flat_timing_views`
     - both levels, flat
     - 12a2f45
     - both routed, the chip's sign-off parasitics of 0d74b22
     - +0.081
     - 0
     - +0.045 (slow), +0.065 (fast)
     - not run
     - not run
     - 6,751 flops on core_clk
     - 51.2% flat
   * - :doc:`15_late_change_eco`
     - almere_dei_eco
     - 56ccfbb
     - GDS of the late change, SIGNOFF PASS
     - +0.066
     - 0
     - +0.045 (slow), +0.097 (fast)
     - 0
     - 0 (Pad.fR noted)
     - 8,892 (synthesis), 0 of 15,346 frozen cells moved
     - 51.3% flat
   * - :doc:`17_strict_antenna`
     - almere_dei
     - b80ebd6 (GDS)
     - GDS, the kit's antenna deck made stricter
     - not run
     - not run
     - not run
     - not run
     - 30 gates at antenna ratios 200 to 219 (limit 200)
     - not run
     - not run
   * - :doc:`18_extraction_correlation`
     - almere_dei
     - 3951945 (database of 0d74b22)
     - the same final database timed on the flow's extraction and on sign-off's
     - +0.671 unscaled, +0.081 scaled and sign-off
     - 0
     - +0.045 (slow)
     - not run
     - not run
     - 152 endpoints compared
     - 51.2% flat
   * - :doc:`19_chip_rebuild`
     - almere_dei
     - 3951945
     - 3,490 um die, routed through two ECO rounds, GDS with both levels' fill, SIGNOFF PASS, 30 checks
     - +0.276 (output), +0.600 (registers)
     - 0
     - +0.175 (slow), +0.064 (fast), +0.054 (shift fast)
     - 0
     - 0 (Pad.fR noted)
     - 8,677 (synthesis)
     - 47.8% flat
   * - :doc:`20_late_change_rebuilt_chip`
     - almere_dei_eco
     - 3951945
     - the late change on the 3,490 um chip, GDS, SIGNOFF PASS, 31 checks
     - +0.276 (output), +0.600 (registers)
     - 0
     - +0.175 (slow), +0.064 (fast), +0.059 (shift fast)
     - 0
     - 0 (Pad.fR noted)
     - 0 of 14,794 frozen cells moved, 530 added
     - 47.9% flat
   * - :doc:`21_clean_make_signoff`
     - dei_edi, almere_dei, almere_dei_eco
     - 661c942
     - clean ``make signoff`` to GDS at both levels and the late change; partition SIGNOFF PASS, chip
       SIGNOFF FAIL on ``record`` only (30 checks passed), ECO SIGNOFF FAIL on ``record`` only (31 checks passed)
     - +0.701 (partition), +0.265 (chip output), +0.529 (chip registers)
     - 0
     - +0.065 (partition), +0.168 (slow), +0.064 (fast), +0.050 (shift fast)
     - 0
     - 0 (Pad.fR noted)
     - 0 of 14,770 frozen cells moved, 530 added
     - 47.8% flat
   * - :doc:`22_partition_bench_kit_views`
     - dei_edi, almere_dei
     - b7b3da0
     - partition bench (mutants 29 of 30); flat timing on the kit's Liberty 0.1.4; stricter antenna deck
       did not save its report
     - +0.210 (flat, kit cells)
     - 0
     - -0.019 (shift fast, kit cells)
     - not run
     - not run
     - as 19
     - as 19
   * - :doc:`23_release`
     - dei_edi, almere_dei, almere_dei_eco
     - e6b38a6
     - one clean ``make signoff`` from an empty ``build/``: SIGNOFF PASS at all three levels, the same
       layouts as 21; ``signoff run --release`` SIGNOFF PASS at each level; stricter antenna deck 18 gates
       up to 218.7
     - +0.701 (partition), +0.265 (chip output)
     - 0
     - +0.065 (partition), +0.168 (slow), +0.064 (fast), +0.050 (shift fast)
     - 0
     - 0 (Pad.fR noted)
     - 0 of 14,770 frozen cells moved, 530 added
     - 47.8% flat
   * - :doc:`24_handoff_corners`
     - dei_edi, almere_dei, almere_dei_eco
     - 4d8b262
     - hand-off views on the release 1.0 build of f7c3c0b: one extraction a corner, each SPEF equal to
       sign-off's; chip models' port slack against sign-off's
     - as 23
     - as 23
     - as 23
     - not run
     - not run
     - as 23
     - as 23
   * - :doc:`25_survivor_invariants`
     - almere_dei_eco
     - fe49a1a
     - RTL (bench, coverage, mutants 27 of 30 and 20 of 20, 95 proved equivalent), gatesim on the release
       netlists
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`26_history_width`
     - almere_dei_eco
     - 1245248
     - RTL: width runs at W = 264, 648, 1,032, 1,416 and 1,800 fail on release 1.0's RTL (assertion) and
       pass on the corrected one, every pixel matching the model
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`27_eco_scan`
     - almere_dei_eco
     - 042ddae
     - release 1.1's late change on release 1.0's routed chip, GDS, SIGNOFF PASS (31 checks, recorded) and
       at a release run (32 checks); 40 new scan flops in chain 1, 0 of 14,770 frozen cells moved
     - +0.265
     - 0
     - +0.063
     - 0
     - 0
     - 519 added
     - 47.9% flat
   * - :doc:`28_release_1v1`
     - all three
     - 5cd4e68
     - clean ``make signoff`` of release 1.1 from an empty build folder: SIGNOFF PASS at the partition, the
       chip and the late change (28, 30, 31 checks), every project check passing; partition and chip
       byte-identical to release 1.0's; releases pass at the partition and the chip, the late change's
       release on this build ended by the out-of-memory killer
     - +0.265
     - 0
     - +0.063
     - 0
     - 0
     - 519 added
     - 47.9% flat
   * - :doc:`29_revision_b`
     - partition
     - ebd4411
     - revision B, third build: routed, two post-route ECO rounds, sign-off PASS (28 checks)
     - +1.194
     - 0
     - +0.068
     - 0
     - 0
     - 594,209 um2
     - 47.9% flat
   * - :doc:`29_revision_b`
     - chip
     - 56bb309
     - revision B, first build: routed, sign-off FAIL on placement and parasitics (REVISION straps as
       special wiring) and levels, DRC and LVS pass
     - +0.503
     - 0
     - +0.050
     - 0
     - 0
     - 292,692 um2
     - 47.9% flat
   * - :doc:`30_release_2v0`
     - partition
     - 44f1181
     - revision B, clean ``make signoff RELEASE=1``: release FAIL on ``record`` alone (figures of the
       first build), then, with this build's figures recorded, release SIGNOFF PASS (28 checks)
     - +1.840
     - 0
     - +0.047
     - 0
     - 0
     - 593,073 um2
     - 47.8% flat
   * - :doc:`30_release_2v0`
     - chip
     - 44f1181
     - revision B, same clean run: release SIGNOFF PASS (30 checks), every project check passing
     - +0.350
     - 0
     - +0.057
     - 0
     - 0
     - 291,618 um2
     - 47.8% flat
   * - :doc:`30_release_2v0`
     - late change
     - 44f1181
     - late change on revision B's clean chip: release SIGNOFF PASS (31 checks, ``frozen`` 7 of 7), 0 of
       13,859 frozen cells changed, REVISION 0x21 by one Via1, every project check passing
     - +0.350
     - 0
     - +0.071
     - 0
     - 0
     - 538 added
     - 47.9% flat
   * - :doc:`31_release_2v1`
     - chip
     - 515e3cf
     - the chip's antenna rules, clean ``make signoff RELEASE=1``: release SIGNOFF PASS (30 checks), every project check passing, the stricter deck marks no gate on its GDS; databases byte-identical to a first build of the same sources
     - +0.347
     - 0
     - +0.060
     - 0
     - 0
     - 293,457 um2
     - 47.9% flat
   * - :doc:`31_release_2v1`
     - late change
     - 515e3cf
     - late change on release 2.1's chip: release SIGNOFF FAIL on ``electrical`` alone (slew 2.624 ns over 2.507 ns on one frozen net), ``frozen`` 7 of 7, 0 of 13,859 frozen cells changed, every project check passing
     - +0.245
     - 0
     - +0.053
     - 0
     - 0
     - 538 added
     - 47.9% flat
   * - :doc:`32_release_2v2`
     - late change
     - ad46563
     - the late change's slew repair, clean ``make signoff RELEASE=1``: release SIGNOFF PASS (31 checks; the step in ``make signoff`` stopped for a stale pending row, the release run by hand on the same build), ``frozen`` 7 of 7, 0 of 13,859 frozen cells changed, one buffer on a frozen net, every project check passing; databases byte-identical to a first build of the same sources; partition and chip release 2.1's byte for byte
     - +0.334
     - 0
     - +0.053
     - 0
     - 0
     - 539 added
     - 47.9% flat
   * - :doc:`33_em_revision_c`
     - both levels
     - 3fa56ff
     - grid electromigration on release 2.2 (worst 28.4% of its limit), and revision C's first builds of both levels (trial E2, sign-off's layout and timing checks only): insertion 2.831 ns, ``rst_n`` 7.169 ns, hold +0.058 ns on the kit's Liberty, one partition net at 81.6% of its capacitance limit; not released
     - +0.214
     - 0
     - +0.075
     - 0
     - not run
     - 888,205 um2 of cells
     - 47.87% flat
   * - :doc:`34_history_words`
     - partition
     - 80400d6
     - revision C with the history mend, built at 8 threads and run through sign-off with ``--record``:
       SIGNOFF PASS (27 checks)
     - +1.641
     - 0
     - +0.081
     - 0
     - 0
     - 593,781 um2
     - 67.0%
   * - :doc:`34_history_words`
     - chip
     - 5ea5f15
     - the same build's chip: every sign-off check but ``slack`` passes, which misses one crossing path
       (``cfg_lines`` to ``u_vout_format/v_q``, listed); every project check passes but ``reset-arrival``
       (8.261 ns) and flat timing on that path
     - -0.048
     - -0.048
     - +0.083
     - 0
     - 0
     - 297,280 um2
     - 47.9% flat
   * - :doc:`34_history_words`
     - late change
     - f4f27a5
     - the late change on that chip: 0 of 13,930 frozen cells moved, 526 added; sign-off misses the same
       path (listed)
     - -0.279
     - -0.279
     - +0.081
     - 0
     - 0
     - 304,300 um2
     - 47.9% flat
   * - :doc:`35_crossing_path`
     - chip
     - c663882
     - run 34's chip rebuilt from its first ECO round (long-wire buffers, 0.3 ns of setup kept by the hold
       repair, a third round, digit-leading names renamed): SIGNOFF PASS (29 checks); every project check
       passes but ``reset-arrival`` (8.261 ns)
     - +0.633
     - 0
     - +0.083
     - 0
     - 0
     - 297,370 um2
     - 47.9% flat
   * - :doc:`35_crossing_path`
     - late change
     - c663882
     - the late change on that chip: 0 of 13,935 frozen cells moved, 528 added; SIGNOFF PASS (30 checks); its project checks miss ``reset-arrival`` (8.342 ns), two nets above 80% and utilisation
     - +0.611
     - 0
     - +0.081
     - 0
     - 0
     - 304,420 um2
     - 48.0015% flat (over the 48.0% target)
   * - :doc:`36_utilisation`
     - chip
     - 7d8b1cf
     - run 35's chip rebuilt from its first ECO round with the long-wire buffer only under 0.5 ns of setup
       (three ``buf_8`` fewer): SIGNOFF PASS (29 checks); every project check passes but ``reset-arrival``
       (8.261 ns)
     - +0.633
     - 0
     - +0.083
     - 0
     - 0
     - 297,299 um2
     - 47.9% flat
   * - :doc:`36_utilisation`
     - late change
     - 7d8b1cf
     - the late change on that chip, without synthesis's buffers, with taps sized by branch and each
       timing round's own nets repaired on estimated wires: 0 of 13,932 frozen cells moved, 517 added;
       SIGNOFF PASS (30 checks); its project checks miss ``reset-arrival`` alone (8.309 ns)
     - +0.611
     - 0
     - +0.081
     - 0
     - 0
     - 303,957 um2
     - 47.9955% flat
   * - :doc:`37_kit_rules`
     - chip
     - 12bb740
     - ``make signoff THREADS=8 EDI_THREADS=8`` from an empty build folder, with the small fill cell's
       GatPoly end caps and the core ring 5 um apart: the chip passes every check of sign-off but
       ``record`` (9,900 excepted endpoints, 9,904 recorded from run 36); 0 TM2.bR markers on the whole
       GDS, 0 markers of the kit's extra deck on its front-end fill layers
     - +0.642
     - 0
     - +0.081
     - 0
     - 0
     - 297,473 um2
     - 47.9% flat
