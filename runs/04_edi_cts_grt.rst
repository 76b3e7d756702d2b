Partition, clock tree and global route
======================================

The clock tree and global route stages of the partition (``make edi-cts``, ``make edi-grt``) were run on the
placed database of the previous run, four threads. The tree stage took 1 min 35 s and meets timing at
both corners. Global routing does not converge: it ends with GRT-0116 after about 3.5 minutes, and no
``6_grt.odb`` is written.

Clock tree
----------

The stock tree builder, with clusters of 8 and a buffer distance of 100 um, gave 4.9 ns of insertion at the
slow corner, padded the SRAM branch with 70 ``sg13g2_buf_16`` in a row and left the flops' clock arrivals
spread over 1.1 ns (hold -4.6 ns). Three causes were found in the paths and fixed in ``cts.tcl``:

* The two largest clock gates drive 1,847 and 1,035 flops across the whole core, and their trees came out
  0.8 ns deeper at one end than at the other. Gates with more than 200 flops are now copied, and the flops
  shared out by location (21 gates become 50). Each group then spreads by 0.05 to 0.3 ns.
* The gates' weak output drove a long wire to the tree root (0.8 ns at slow). Gates are moved beside their
  roots after the tree is built, and ``repair_design`` then buffers the longer enable nets.
* The builder's own latency balance left the groups' means 1 ns apart. Buffers (233 ``sg13g2_buf_2``) are
  now put in front of each gate until its group is within 0.1 ns of the latest one, measured by STA.

The SRAM clock pins are kept out of the tree and each is then hung, through one ``sg13g2_buf_8``, from the
clock of the gate above its read registers. The SRAMs see the edge about 1.9 ns ahead of the flops at slow,
so the read paths drop out of the worst 20, and the SRAM data-input hold (0.86 ns at slow) is met. The
cost is at the SRAM inputs, the second-worst setup path (+1.34 ns). Clock nets are estimated with Metal4's
resistance (``set_wire_rc -clock -layer Metal4``) and the buffer distance is 50 um, because at 200 um the
compact groups got a root with a fanout of 32.

Hold repair at both corners with a 0.1 ns margin, with the tree's cells held in place::

   [INFO RSZ-0046] Found 736 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -0.285 | -14.571 | u_correlator/inner_diff[122]$_DFFE_PN0P_/SCD
    final |       0 |     733 |            0 |    +0.9% |   0.100 |   0.000 | out_pb[9]

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal clock)
     - after the tree and repair
   * - setup WNS / TNS, slow
     - +1.77 ns / 0
     - +1.30 ns / 0 (scan_in[4] to u_window/ydir_s[317])
   * - hold WNS, slow / fast
     - -0.36 / -0.15 ns
     - +0.13 / +0.10 ns
   * - flop clock arrival, slow
     - ideal
     - 3.68 to 4.50 ns (mean 3.95, spread 0.82)
   * - flop clock arrival, fast
     - ideal
     - 1.46 to 1.92 ns (mean 1.59, spread 0.46)
   * - SRAM clock arrival, slow / fast
     - ideal
     - 1.96 to 2.18 / 0.81 to 0.88 ns
   * - report_clock_skew, setup slow / hold fast
     - none
     - 2.97 / -1.26 ns
   * - cells (without the SRAMs), utilisation
     - 27,249, 64.1%
     - 31,280, 69%

``report_clock_skew`` counts the clock gates' and the SRAMs' clock pins, so it reads the SRAMs' deliberate
lead as skew. The spread at the flops is the figure to judge the tree by, and 0.82 ns at slow is still
large. Most of it lies inside the groups, not between them. The electrical report is clean.

Global route
------------

Metal2 to Metal5 carry the signals with the adjustments of global placement (0.65, 0.5, 0.15). The first
attempt, with the tree's double-spacing rule and the clock held to Metal4 and Metal5, had not settled after
17 minutes and was stopped. Without the rule it ends::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          111724         65545           58.67%             1 /  4 / 495
   Metal3          198788        109649           55.16%             6 /  1 / 974
   Metal4          278661         97081           34.84%             1 / 10 / 2180
   Metal5          346364         89766           25.92%             6 /  1 / 2656
   Total           935537        362041           38.70%            14 / 16 / 6305
   [ERROR GRT-0116] Global routing finished with congestion.

Usage is low overall. The 4,687 congested edges lie over the south and west SRAMs (capacity 0), and 3,776
of them carry clock nets. The SRAMs block Metal1 to Metal4, so across them only horizontal Metal5 is left,
and the tree's wires to the 57 ungated flops and to the line-store gates cross the macros. A trial with the
clock allowed on Metal2 to Metal5 as well (and congestion allowed) still left 4,510 congested edges, 4,100
of them on clock nets, so the layer range is not the cause. That trial was stopped in antenna repair after
13 minutes.

Not done or unchecked
---------------------

Antenna repair, the timing after global route and the guides were not reached, so there is no antenna
count and no routed timing. The clock gate copies are not checked for equivalence beyond sharing the
enable, clock and scan enable nets. Detailed routing was not started. The congestion needs the tree kept
off the SRAMs (obstruction-aware topology, or the ungated flops' tree rebuilt around the macros), which was
not tried.
