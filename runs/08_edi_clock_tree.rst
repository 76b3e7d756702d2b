Partition clock tree by script
==============================

The previous tree (:doc:`04_edi_cts_grt`) left the flops 3.68 to 4.50 ns behind the partition's clk pin at
the slow corner, and its wires over the SRAMs overflowed global routing by 6,305. Two trials with the stock
tree builder on the same placement, after the clock gates had been copied down to eight flops each, showed
why. It builds one tree for the gates and another for the 57 ungated flops and leaves them 1.5 ns apart::

   [INFO CTS-0011]  Clock net "clk" for macros has 833 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 57 sinks.
   [INFO CTS-0102]  Path depth 7 - 8
   register clock arrival slow: 5442 pins, 2.571 to 4.119 ns, mean 3.323, spread 1.548

At a buffer distance of 50 um the gates' tree was 13 buffers deep, and at 200 or 300 um it was still 7 or
8. We now build the tree in ``cts.tcl`` itself:

* every clock gate is copied until each copy drives at most eight flops that lie together (split across the
  longer side, at the widest gap where it is over 50 um), which gives 833 copies of 21 gates;
* a ``sg13g2_buf_8`` under each copy drives the flops, because the gate's own delay ran from 0.18 to
  0.40 ns with its load, and the 57 ungated flops get a ``sg13g2_buf_2`` in a gate's place;
* the 845 leaves are split by location into a tree of four levels (2, 8, 8 and up to 8 ways), each buffer
  at the middle of the leaves it serves, so that every flop is the same number of cells below the pin;
* a trunk of four ``sg13g2_buf_16`` runs from the pin up the south-west corner and through the channel
  between the west and south SRAMs to the root.

The SRAM clock pins hang, as before, from the clock net of the gate over their read registers. Setup and
hold repair are unchanged.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless noted)
     - stock tree (commit 77c4ecb)
     - own tree (commit 08f6615), after the tree
     - own tree, global route
   * - flop clock arrival
     - 3.68 to 4.50 ns (mean 3.95)
     - 1.66 to 1.92 ns (mean 1.79)
     - 1.59 to 1.83 ns (mean 1.73)
   * - flop clock arrival, fast
     - 1.46 to 1.92 ns
     - 0.67 to 0.77 ns
     - 0.65 to 0.75 ns
   * - SRAM clock arrival
     - 1.96 to 2.18 ns
     - 1.57 to 1.72 ns
     - not reported
   * - hold endpoints before repair
     - 736
     - 50
     -
   * - setup WNS / TNS
     - +1.30 / 0 ns
     - +0.94 / 0 ns
     - +1.41 / 0 ns
   * - hold WNS, slow / fast
     - +0.13 / +0.10 ns
     - +0.15 / +0.10 ns
     - +0.10 / +0.07 ns
   * - global route overflow
     - 6,305
     -
     - 21
   * - utilisation of the partition's core
     - 69%
     - 67%
     - 67%

The remaining overflow lies at the corners of the west and south SRAMs, next to the south-west channel,
where a few edges carry one wire over capacity (``reports/6_grt_congestion.rpt``). It was 9 after 50 extra
rounds and 21 after 10, so the global route keeps it (``-allow_congestion``) and the detailed router clears
it. Antenna repair moved from global to detailed routing: with the overflow left in, every incremental
route of the repair ran all its rounds again, and one round had not ended after 10 minutes.

The spread of 0.24 ns at slow leaves 0.36 ns of the chip's 0.6 ns skew limit for the chip's own tree. The
estimates use Metal4's resistance for clock wires. The clock gate copies are proved equal only by the
sign-off equivalence check, which had not run when this was written.
