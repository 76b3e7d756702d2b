Scan shift through the eight chains
===================================

This is the first shift through the chip's scan chains, each from ``pa_d[i]`` through the partition to
``vout_p0[i]``. It was run with ``make scan-shift`` (Verilator 5.046, two build jobs) on five pairs of
netlists, as the levels moved on from placement to routing::

   make scan-shift CHIP_NETLIST=<chip netlist> EDI_NETLIST=<partition netlist>

.. list-table::
   :header-rows: 1

   * - chip netlist
     - partition netlist
     - scripts
   * - written from ``3_place.odb`` (commit 5337e06)
     - ``4_place.v`` (commit 5337e06)
     - 9784404
   * - the same
     - written from ``6_grt.odb`` (uncommitted clock-tree scripts)
     - 9784404
   * - written from ``5_grt.odb`` (uncommitted clock-tree scripts)
     - the same
     - cefa1e6
   * - written from ``6_route.odb`` (uncommitted route scripts)
     - ``6_final.v`` (commit 4d63bb3)
     - cefa1e6
   * - ``6_final.v`` (uncommitted route scripts)
     - the same
     - cefa1e6

The chip netlists were written by ``write_verilog``. The later ones hold the clock trees and the hold
buffers (1,027 ``sg13g2_dlygate4sd3_1`` in the chip at global route). The last run is plain ``make
scan-shift``, on both levels' final netlists. All five runs pass.

How the check works
-------------------

The cells are the kit's typical Liberty, turned into Verilog by Yosys ``read_liberty``, with our own model of
the clock gate ``sg13g2_slgcp_1`` (a statetable, which Yosys cannot read) and an empty bond pad. The SRAMs are
the kit's ``FUNCTIONAL`` models and the pads the kit's I/O models. Every register and latch starts at a random
value. With ``test_mode`` and ``scan_en`` high, ``rst_n`` is pulsed low, and then 8,192 bits go into all
eight chains at once at 20 MHz: 2,048 pseudo-random bits, 2,048 zeros, 2,048 ones and 2,048 random again.

Each chain is also traced in the netlists, through buffers, lockup latches and the partition, and its scan
flops are counted. The simulation finds each chain's length as the delay at which the output first repeats
the opening 64 bits, and then compares every output bit: the reset state ahead of that delay and the input
delayed by it afterwards. A chain passes when no bit differs and its shift length equals its traced flop
count. The chains together must be balanced within 10% (longest against shortest).

Results
-------

All five runs gave the same figures::

   FIGURE scan_chain_6 flops 967 chip 287 partition 680 lockups 3 shift_length 967 bits 8192 mismatches 0 (random 3129, zeros 2048, ones 2048, after reset 967) PASS
   FIGURE scan_balance 956 to 967 flops, spread 1.1% (limit 10%) PASS
   scan_shift: PASS

.. list-table::
   :header-rows: 1

   * - chain
     - chip flops
     - partition flops
     - lockup latches
     - shift length
     - bits differing
   * - 0
     - 285
     - 680
     - 3
     - 965
     - 0
   * - 1
     - 282
     - 680
     - 3
     - 962
     - 0
   * - 2
     - 279
     - 680
     - 3
     - 959
     - 0
   * - 3
     - 278
     - 681
     - 3
     - 959
     - 0
   * - 4
     - 277
     - 680
     - 3
     - 957
     - 0
   * - 5
     - 276
     - 680
     - 3
     - 956
     - 0
   * - 6
     - 287
     - 680
     - 3
     - 967
     - 0
   * - 7
     - 285
     - 681
     - 3
     - 966
     - 0

Every one of the 2,249 chip and 5,442 partition scan flops is on a chain. The compile takes about 95 s and
the shift 3 s.

A race in the zero-delay cells
------------------------------

With every cell at zero delay, a small chain of the same cells came out a bit short. At the falling edge
a lockup latch opens in the same instant as the falling-edge register behind it samples, and the register
took the latch's new value. The latches' outputs now have 0.1 ns of delay, and the registers keep zero delay.
A delay on every register's output served as well, but it made the compile five times as long.

Seen to fail
------------

Two copies of the netlists were spoiled with a small ``sed``. In the first, the scan input of the 301st
partition flop of chain 3 was tied low::

   sed '/cost\[60\]\$_DFFE_PN0P_  (/,/;/ s/\.SCD([^)]*)/.SCD(1'\''b0)/' build/dei_edi/4_place.v > edi_cut.v

The trace stopped at that flop's predecessor, the simulation found no delay at which chain 3 repeats its
input, and the run failed with ``FIGURE scan_chain_3 flops not traced, shift_length -1`` and the balance not
measured. In the second, the lockup latch ``u_scan_lockup_3_11`` of the chip was held open
(``GATE_N`` tied low). The trace still passes, but the falling-edge SPI register behind the latch then takes
its bit half a cycle early, so chain 3 shifts in 958 cycles against 959 flops, and the run fails.

Not checked
-----------

The final netlists were those in the build folder at 23:52 UTC, and the partition has changed since (commit
7875c3d), so the run is to be repeated once both levels are routed again. The simulation is two-state and
zero-delay, so it shows no unknowns and no timing. Shift timing is left to the ``shift`` mode of sign-off.
Capture is not simulated, and the other clock pins are held low, so the test clock muxes are seen only on
their ``core_clk`` side.
