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
