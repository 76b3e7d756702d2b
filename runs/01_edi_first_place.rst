Partition, first placement
==========================

The first run of the partition flow on the full RTL (N_DIR = 15), at commit d6b1c3f, four threads. It took
1 min 46 s from RTL to the placed database and the abstract views.

Synthesis gave 25,433 cells (22,909 without ABC's buffers), with 5,442 flops behind 21 clock gates. The first
repair pass started from recovery paths on the flop resets, which the reset net's fan-out made slow, and
buffering cleared them::

   Iter | Removed | Resized | Inserted |  WNS   | Viol Endpts | Worst
      0 |       0 |       0 |        0 | -1.560 |         657 | u_correlator/first_wins[14]/RESET_B
  final |       1 |      15 |        0 |  0.028 |           0 | u_window/line0[401]/RESET_B

After detailed placement the worst register-to-register path is the SRAM read into the registers at the SRAM
pins (7.73 ns clock to data out), with 2.71 ns to spare. No RTL path needed to be shortened.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS, slow corner, ideal clocks
     - +1.77 ns / 0
   * - worst hold, before the clock tree
     - -0.36 ns at the SRAM data inputs
   * - utilisation, cells and SRAMs over 1,360 x 1,540 um
     - 64.1%
   * - cell density over the free rows
     - 45.0%
   * - scan chains
     - 8, of 680 to 681 flops

Hold at the SRAM data inputs (the macro asks 0.86 ns at the slow corner) is left to the clock tree stage. The
IR figure printed by the run (0.40% on VDD) rests on a typical corner and a 0.2 input activity, so it is an
estimate only.
