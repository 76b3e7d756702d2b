The chip rebuilt on the 48% outline, with the ECO rounds folded into its stages
================================================================================

The frozen chip of :doc:`12_chip_eco_signoff` signed off on the plan's 3,400 um die, at 51.2% flat
utilisation, and only after five hand ECO rounds (``eco2.tcl`` to ``eco6.tcl``) that named cells of one
database and read a sign-off run's parasitics. This run builds the chip again from its synthesis (the
same netlist, RTL frozen at 37f693e) with the flow in its new form. The partition is the one that signed
off at dbb5404, unchanged.

What changed, by stage
----------------------

* **Floorplan.** Die 3,490 um square (12,180,100 um2, the outline goal's limit), core 7,770,544 um2. The
  plan's macro places are scaled with the core (2,790 / 2,700), the pads keep their order with their
  places stretched along the edge. A first try scaled the north row of SRAMs as well: that opened a
  3.8 um sliver of rows between the halos of OB0 and OB1, which the grid could not reach (``PDN-0179
  Unable to repair all channels``). The row now keeps the plan's 40 um between its SRAMs.
* **Scan stitching.** Each partition scan input gets its ``scan_en`` select as it is joined to its chain
  (``u_scan_in_select_N``, a ``mux2_2``), so the scan-enable tree that placement buffers reaches it
  (rounds 2, 3 and 5 of the old ECO).
* **Placement and global route.** Macro outputs over their capacitance limit get a buffer beside the pin
  (``buffer_macro_outputs``; the resizer passes them, as the old rounds 3 and 4 found); global route
  repairs with 10% slew and 20% capacitance margin. The first version of the procedure read the return
  value of ``report_check_types``, which prints and returns nothing, so it added no buffer; it now
  reads a report file, and added the two that placement leaves on OB3 in a scratch session. The
  database of this run was placed by the first version; its later stages left no macro output over its
  limit.
* **Clock tree.** The SCLK falling-edge inverter becomes an ``inv_8`` beside its root buffer (old round
  1 and 2), the tree builder's dummy loads go beside their drivers (53 moved), and registers over
  450 um from their clock driver get a buffer (4 placed), all before the latency balance, which now
  counts them. The trunk points are scaled with the core.
* **ECO stage.** ``eco.tcl`` is now one scripted round that finds its work in its own reports: stale
  antenna diodes, slew and capacitance with margins, macro outputs, setup with 0.1 ns and hold with
  0.05 ns in hand, and delay cells ahead of early video outputs. It runs twice, each on the flow's own
  extraction of its input, with sign-off's corner scaling (:doc:`18_extraction_correlation`); each
  round's antennas are mended in a session of their own.

Tried and left out: double width and spacing on the 17 trunk nets (``create_ndr``, ``assign_ndr``, as
the plan draws the trunk). The trunk routed clean and the estimated core target fell by 0.11 ns, but the
ECO stage's incremental detailed routing then failed on seven of the trunk nets, ``[ERROR DRT-0206]
checkConnectivity error`` with ``clk_core_south_0_net 11 pin not visited``, twice, the second time with
the antenna diodes on clock nets held in place as well. The trunks keep the default rule.

A first version of the stale-diode step took out 58 diodes, among them the ones that stand just outside
the partition's halo beside its inputs (32 um from the pin). A partition pin now counts as a gate within
60 um, and the step took out none in the first round and five in the second.

Figures
-------

Flow figures at the slow corner for setup, the fast corner for hold, in func unless named. From global
route on they are the flow's own: estimated before routing, extracted with sign-off's corner scaling
after it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup core_clk / vin_clk (ns)
     - hold func (ns)
     - notes
   * - placement
     - +0.110 (ideal clocks)
     -
     - 56% of the chip's free area
   * - clock tree
     - latency targets 2.691 ns (core_clk and SCLK), 4.326 ns (vin_clk)
     -
     - core arrivals 2.601 to 3.037 ns estimated (old chip 2.687 to 3.216); 496 balance cells
   * - repair after the tree
     -
     -
     - 893 hold buffers (old chip 1,047), almost all for shift mode
   * - global route
     - +0.85 / +0.63
     -
     - 0 overflow, 4.95% of the resources
   * - detailed route
     -
     -
     - 0 violations; 1 antenna net left, mended by its stage
   * - ECO round 1 (on ``6_route``)
     - +0.91 / +0.52 before
     - +0.09 / +0.02 before
     - 23 buffers for slew and capacitance, 10 hold buffers
   * - ECO round 2 (on ``6_3_eco``)
     - +0.98 / +0.60 before
     - +0.09 / +0.06 before
     - nothing to repair; 5 stale diodes out
   * - final
     - +0.98 / +0.60
     - +0.09 / +0.06
     - the video outputs are judged one corner at a time (``vout_window.tcl``)

Standard-cell area of the chip level by kind (um2, from the databases; ``build/almere_dei`` before and
after this run):

.. list-table::
   :header-rows: 1

   * - kind
     - old, placed
     - old, final
     - new, placed
     - new, final
   * - logic and scan
     - 221,424
     - 221,863
     - 221,640
     - 221,974
   * - clock tree and latency balance
     - 0
     - 40,189
     - 0
     - 40,118
   * - hold buffers and delay cells
     - 2,032
     - 27,089
     - 2,032
     - 16,930
   * - repair buffers
     - 7,096
     - 9,083
     - 7,256
     - 9,780
   * - video output drivers and delays
     - 0
     - 3,950
     - 0
     - 4,574
   * - ECO cells and antenna diodes
     - 0
     - 2,143
     - 0
     - 2,058

The hold buffers are mostly for scan shift and capture, where every tree runs on ``core_clk`` and the
video trees arrive about 1.6 ns after the core tree at the slow corner (0.7 ns at the fast one), so that
functional paths between the domains are timed as one clock. They fell by 10,000 um2 with the shorter
core tree and the ECO rounds that no longer repeat each other's repairs; the rest is needed while the
video trees stay that late. The latency balance (496 cells, about 9,000 um2 of the clock figure) waits
the core groups for the partition and the video input groups for the output group; both are kept.

Flat utilisation on the routed levels (``scripts/utilisation.tcl`` on both final databases): 885,913 um2
of cells (partition 590,480, chip 295,433) and 2,831,775 um2 of SRAMs over 7,770,544 um2, **47.8%**
(target 48%).

Sign-off
--------

``signoff run signoff/almere_dei.toml -j 6 --record`` on the GDS with both levels' fill (commit 78073f7,
flow of 3951945); its DRC took 98 minutes::

    PASS  slack        39 of 39 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 5867 s
    PASS  goals        2 of 2 items passed
    figures: ... die_area_um2=1.218e+07 core_area_um2=7.7705e+06 cell_area_um2=2.9543e+05 power_mw=38.211 setup_slack_ns=0.27607 hold_slack_ns=0.053546 ...
    SIGNOFF PASS almere_dei: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.276 ns at the video output window's late end (``vout_p0[7]``) and +0.600 ns between
registers (``OB3 B_DOUT[0]`` to ``vout_p1[0]``), against +0.081 ns on the first layout. Hold is +0.175 ns
(func slow), +0.064 ns (func fast) and +0.054 ns (shift fast). IR drop 0.20% (VDD) and 0.18% (VSS).
The lowest 800 um window of metal and fill is 33.0% (Metal3, over the partition).

A partial run before the GDS (``--only`` without the decks) had failed one item::

    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.5062 ns (at most 1.5), u_spi/shift_out[15]$_DFF_NN0_/CLK at 4.844, mean 3.338; 1 of 78 port registers over

That register is MISO's, launched on SCLK's falling edge through the inverted branch of the SCLK tree,
so it is clocked apart from the rising-edge port registers by design; on the first layout it read
1.455 ns. It is now listed under ``[[timing.offset]]`` with that reason, and ``clocks`` passes.

The project's checks on this layout, each level on its sign-off parasitics: flat timing passes in both
modes at both corners (func slow setup +0.276 ns, hold +0.175 ns; func fast hold +0.064 ns; shift fast
hold +0.054 ns); ``make clock-insertion`` reads 2.882 ns of insertion at ``u_blender/out_last`` and
0.416 ns of skew over 6,751 flops; the scan shift passes on all eight chains (956 to 967 flops);
utilisation 47.8%. The video output window is 3.00 to 5.82 ns at slow and 1.15 to 2.51 ns at fast.
