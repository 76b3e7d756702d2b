Late change with scan, on the released chip
===========================================

The late change of release 1.0 left its 40 new registers (``motion_total``, ``cfg_cut_threshold``) as plain
flops on no chain, so the chip's test did not reach them. For release 1.1 the ECO stage
(``flow/almere_dei_eco/eco.tcl``) makes them scan flops and stitches them into a chain on the frozen
routed database. The same build also carries the corrected history assertion (:doc:`26_history_width`)
and the survivors' invariants (:doc:`25_survivor_invariants`), which are assertions only.

The run used the partition and chip of the second clean build of release 1.0 (commit e6b38a6, identical to
f7c3c0b's, copied into a new build folder) and the make targets of the late change, stage by stage, with 8
threads: ``eco-rtl``, the ECO stage to ``6_final.odb`` (27 minutes), ``eco-final`` (GDS, 40 minutes),
``eco-moved``, ``signoff run signoff/almere_dei_eco.toml -j 8 --record`` (96 minutes) and the late change's
project checks, run one by one with the same arguments as ``make eco-checks``. The ECO stage ran on the
sources of commit 1245248; the invariants patch was merged before sign-off and corrected afterwards (commit
042ddae) so that Icarus reads it. Its bench and coverage passed again on the corrected patch, and its
synthesis gives the same ECO cones (``eco_patch.json`` byte-identical), so the layout stands for 042ddae.

Scan in the ECO stage
---------------------

Each new register is created from the scan twin of the cell that synthesis gave it (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1``). Once the new cells are placed, they form one segment of the chain that passes
nearest them. The segment goes in after the frozen scan flop nearest their centre whose chain successor is
driven directly by it, where both flops take core_clk's rising edge like the new registers. No lockup latch
is then needed. A synchroniser's first stage is never chosen, so that its second stage stays its only load.
The new flops are ordered by nearest neighbour from that flop. The first takes the frozen flop's output as
its scan input, the successor's scan input takes the last one's output, and every scan enable joins
``scan_en``. The taps that already buffer every new load on a frozen net buffer these too (5 more than in
1.0), so hold repair can work on new nets only::

   scan: 40 new flops after u_reg_file/line_cycles\[4\]$_DFFE_PN0P_ (net u_reg_file/line_cycles\[4\]),
         ahead of u_reg_file/line_cycles\[5\]$_DFFE_PN0P_, from u_reg_file/cfg_cut_threshold\[1\]$_DFFE_PN1P_
         to u_history/motion_total\[4\]$_DFFE_PN0P_
   tap buffers on frozen nets: 102
   clock buffers for the new gated clocks: 5

The new flops lie within x = 1,832 to 1,973 um and y = 1,126 to 1,251 um, and ``line_cycles[4]`` at
(1,925, 1,179) um. The two new clock gates already took ``scan_en`` on their test input, as the frozen ones
do. The repair round on the stage's own extraction found nothing to mend.

The shift simulation (``scripts/scan_shift.py``) now also fails a netlist that holds a register without
scan. On the late change of release 1.0 it fails as it should::

   scan_shift: FAIL, chip: 40 registers without scan, u_history/motion_total[0]$_DFFE_PN0P_ the first

[frozen] and the rewired net
----------------------------

The rewired net is ``u_reg_file/line_cycles[4]``, the frozen flop's output, which loses the successor's scan
input and gains the tap to the segment. The successor's scan pin moves to a new net. No frozen cell moves.
The late change's ``[frozen]`` keeps ports, pins, pin order, outline, placement and the clock tree, not
the netlist, so this net is no change that it reports. Named under ``except``, it fails sign-off's
``listed`` item, as a separate ``--only frozen`` run showed::

   FAIL  frozen       6 of 7 items passed, 64 s
           fail listed: 1 frozen.except names that match no change: u_reg_file/line_cycles[4]

It is therefore named in ``[frozen]``'s reason instead, and counted here: one frozen net rewired, one
frozen pin moved to a new net.

Results
-------

::

   eco moved: 14770 frozen standard cells, 0 moved, 0 resized, 0 removed, 519 added
   FIGURE scan_balance 956 to 1004 flops, spread 4.8% (limit 10%) PASS
   SIGNOFF PASS almere_dei_eco: 31 passed; not applicable: rebuilt, faults, record

Every bit shifted through every chain (8,192 bits a chain, no mismatch). Sign-off's ``record`` was not
applicable since the run recorded its figures: the scan flops add 82 excepted endpoints (10,060 against
9,978) and 81 timed ones, so 1.0's figures no longer hold for the late change.

.. list-table:: Late change, release 1.0 against this build (ns unless stated)
   :header-rows: 1

   * - figure
     - release 1.0 (e6b38a6)
     - release 1.1 build
   * - sign-off
     - PASS, 32 checks
     - PASS, 31 checks (``record`` not applicable when recording)
   * - frozen standard cells moved, resized, removed
     - 0 of 14,770
     - 0 of 14,770
   * - cells added
     - 530
     - 519
   * - new registers on a chain
     - 0 of 40
     - 40 of 40, chain 1
   * - chain lengths
     - 956 to 967 (1.1%)
     - 956 to 1,004 (4.8%)
   * - setup, func slow (output, between registers)
     - +0.265, +0.529
     - +0.265, +0.527
   * - hold, func slow / fast
     - +0.168 / +0.076
     - +0.168 / +0.076
   * - hold, shift slow / fast
     - +0.168 / +0.062
     - +0.169 / +0.063
   * - flat core_clk insertion / skew
     - 2.958 / 0.470
     - 2.960 / 0.473
   * - flat utilisation
     - 47.9%
     - 47.9% (892,507 um2 of cells)
   * - static IR drop, VDD / VSS
     - 0.20% / 0.18%
     - 0.20% / 0.18%
   * - power, typical, workload
     - 38.22 mW
     - 38.21 mW
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 20 of 20 (95 now proved equivalent)
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8%
   * - excepted endpoints
     - 9,978
     - 10,060

The project's checks, with ``make eco-checks``'s arguments::

   FLAT func slow setup: WNS 0.265 ns, TNS 0.000 ns, 0 endpoints violated
   FLAT func fast hold: WNS 0.065 ns, TNS 0.000 ns, 0 endpoints violated
   FLAT shift fast hold: WNS 0.063 ns, TNS 0.000 ns, 0 endpoints violated
   CLOCK insertion 2.960 ns at u_blender/out_last$_DFFE_PN0P_/CLK (limit 3.50)
   CLOCK skew over the flops 0.473 ns, u_history/part_bank[77]$_DFFE_PN0P_/CLK to u_blender/out_last$_DFFE_PN0P_/CLK (limit 0.60)
   reset_x: PASS, spi_miso, vout_clk, vout_p0, vout_p1 known after reset
   history_runs: PASS
   UTILISATION cells 892507 um2 (partition 590480, chip 302027), SRAMs 2831775 um2, core 7770544 um2: 47.9% (target 48.0%)

Timed flat once more on the kit's standard-cell Liberty (revision 0.1.4, ``FLAT_CELLS=kit``, on sign-off's
parasitics), the late change passes in both modes at both corners with less margin, as the frozen chip
did::

   FLAT func slow setup: WNS 0.199 ns, TNS 0.000 ns, 0 endpoints violated
   FLAT func fast hold: WNS 0.045 ns, TNS 0.000 ns, 0 endpoints violated
   FLAT shift fast hold: WNS 0.030 ns, TNS 0.000 ns, 0 endpoints violated

``make handoff-eco`` then wrote the late change's hand-off views with one extraction a corner
(:doc:`24_handoff_corners`), and ``make handoff-compare`` found each SPEF equal to sign-off's::

   SPEF almere_dei_eco slow: 789238 lines, 0 differ from sign-off's slow_1p08V_125C.spef
   SPEF almere_dei_eco fast: 789238 lines, 0 differ from sign-off's fast_1p32V_m40C.spef

The first try of the reset check failed to compile: Icarus reads neither ``inside`` nor ``$past``, which two
of the invariants' assertions used. Both were rewritten (042ddae), and the check passed.

Release run
-----------

``signoff run signoff/almere_dei_eco.toml --release --out build/release/almere_dei_eco -j 8`` ran next on
the same build and sources (commit 042ddae's patches), with release 1.0's partition release report beside
it, in 91 minutes. It compared the figures just recorded, and the extra bench did not count::

   PASS  mutants      2 of 2 items passed, 2411 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS almere_dei_eco: 32 passed; not applicable: rebuilt, faults

``report.json`` gives ``release: true``, mutants 27 of 30 and 20 of 20, and coverage 100% of 1,023 lines
from the bench alone.

Not run
-------

This is not the clean ``make signoff`` of release 1.1. The ECO stages ran by make targets in a folder that
held copies of release 1.0's partition and chip, and the late change's synthesis in it predates the
invariants patch; its netlist differs in structure from the patched one (equal in function, and with
the same cones). Sign-off's ``size`` check counts 8,944 cells in the patched synthesis against the
8,892 recorded, 0.6% apart, within the 2% that ``record`` allows. The
clean run and its releases at all three levels are open (``signoff/pending``); the release run above
judged this build, not that of a clean run. ``make eco-checks`` itself
was not called, because its utilisation step would have remade the synthesis in this folder. No test
patterns were generated for the new flops.
