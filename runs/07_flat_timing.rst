Flat timing from placement to both levels routed
================================================

This is the first time we timed the chip flat, with the partition's netlist linked under ``u_edi`` in place
of its Liberty view (``make flat-timing`` and ``make clock-insertion``, scripts of commits 86b13ea to
1250f1e, OpenSTA on two threads), as the two levels went through placement, clock trees and routing.
Neither level was routed at first, so the first run used the placed netlists of commit 5337e06 (the
partition's ``4_place.v``, and the chip's netlist written from ``3_place.odb`` by ``write_verilog``) with
ideal clocks. The parasitics came from ``estimate_parasitics -placement`` on each level's database, so those
figures are estimates::

   make flat-timing FLAT_EDI_NETLIST=build/dei_edi/4_place.v FLAT_CHIP_NETLIST=<placed chip netlist> \
     EDI_SPEF_SLOW=... EDI_SPEF_FAST=... CHIP_SPEF_SLOW=... CHIP_SPEF_FAST=... FLAT_CLOCKS=ideal

Two faults in the first sessions
--------------------------------

Read with ``read_spef -path u_edi``, OpenSTA keeps the two parts of a net that crosses the partition's edge
apart, and the driver then sees neither side's wire. ``report_parasitic_annotation`` showed 148 partly
annotated drivers, exactly the crossing nets. The two SPEF files are now joined at the partition's pins into
one before they are read (``scripts/spef_merge.py``), and the session fails if any loaded net is left without
parasitics. With the same parasitics, a path inside the partition (``u_ls0`` to ``u_line_store/pins[48]``)
arrives at 8.012 ns both flat and in the partition timed alone, so the renamed partition nets read back
unchanged.

The functional scan constraints bound the chain links into the partition with ``-to u_edi/scan_in*``. In a
hierarchical netlist those are no endpoints (Warning 1551), so the links were timed as full vin_clk to
core_clk paths, from the lockup latch ``u_scan_lockup_6_18`` to ``u_edi/u_window/cdir_s[326]``. The flat
session now sets the same bound through those pins. Any other message while the constraints are read fails
the session.

.. list-table::
   :header-rows: 1

   * - figure (func, slow)
     - before
     - after
   * - load and delay of ``u_edi/output6571`` (``out_cdir[0]`` into ``u_motion_detect``)
     - 0.0027 pF, 0.110 ns
     - 0.0142 pF, 0.170 ns
   * - partly annotated drivers
     - 148
     - 0
   * - setup WNS, without parasitics
     - -1.40 ns (scan link into the partition)
     - +0.88 ns

At placement
------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns), endpoints
     - worst setup into / out of the partition
     - worst hold into / out of the partition
   * - func, slow
     - +0.14 / 0
     - -0.37 / -25.1, 157
     - +3.90 / +6.54
     - +0.89 / +0.64
   * - func, fast
     - +2.54 / 0
     - -0.15 / -9.9, 154
     - +7.88 / +9.20
     - +0.34 / +0.23
   * - shift, slow
     - -10.77 / -64.1
     - -0.37 / -25.1, 157
     - -0.17 / +45.11
     - +0.89 / +0.64
   * - shift, fast
     - -0.75 / -0.75
     - -0.15 / -9.9, 153
     - +6.28 / +47.77
     - +0.34 / +0.23

In func at the slow corner the flat result agrees with the levels timed alone at placement (chip +0.24 ns,
partition +1.77 ns, commit 37f693e). The worst flat paths lie on the chip::

   u_vout_buffer/u_ob3/u_macro/B_MEN (RM_IHPSG13_2P_1024x32_c2_bm_bist)   10.98   10.85    0.14 (MET)
   u_history/hist_bank[64]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.69   10.47    0.21 (MET)

The paths across the partition's edge have 3.9 ns or more in func. The worst goes from the core datapath's
reset synchroniser (``u_core_dp_rst_sync``) to the correlator's reset pins. The hold misses are those of the
unrepaired placement, the worst at the line-store SRAM data inputs (-0.37 ns at slow), as the partition alone
showed (-0.36 ns). In shift, ``vout_clk`` misses by 10.77 ns because the test mux drives the unbuffered
vin_clk root (3.3 pF, 16 ns slew), and ``rst_n`` misses its 11.4 ns bound by 1.23 ns at ``u_vout_format``.
Both nets wait for the chip's clock tree and repair.

First clock trees
-----------------

Both levels then got their first clock trees: the partition's of commit 08f6615 and the chip's from its
tree stage, whose scripts were committed later (4003619). We wrote both netlists from the tree databases and their
parasitics by ``estimate_parasitics -placement``, with the clock nets on Metal4's resistance as both tree
stages estimate them. Clocks were propagated. The clock check counts 1,309 chip flops, 5,442 partition
flops, the 8 scan lockup latches on core_clk and 5 SRAM clock pins (the two history SRAMs and the three line
stores). At the slow corner in func:

.. list-table::
   :header-rows: 1

   * - core_clk sinks
     - pins
     - arrival (ns)
     - spread (ns)
   * - chip flops
     - 1,309
     - 4.519 to 5.049
     - 0.531
   * - partition flops
     - 5,442
     - 2.204 to 2.468
     - 0.264
   * - chip lockup latches
     - 8
     - 4.533 to 4.926
     - 0.393
   * - history SRAMs
     - 2
     - 4.018, 4.029
     -
   * - line-store SRAMs
     - 3
     - 2.115 to 2.258
     -

::

   CLOCK insertion 5.049 ns at u_blender/out_last$_DFFE_PN0P_/CLK (limit 3.50)
   CLOCK skew over the flops 2.845 ns, u_edi/u_line_store/read_done[2]$_DFF_PN0_/CLK to u_blender/out_last$_DFFE_PN0P_/CLK (limit 0.60)
   CLOCK FAIL: insertion and skew over the limit

The chip's figures agree with its tree stage's own report (4.486 to 5.022 ns over its 1,317 register pins,
4.00 and 4.01 ns at the history SRAMs), and the partition's spread of 0.26 ns with the partition timed alone
(1.66 to 1.92 ns, with ``u_edi/clk`` reached 0.64 ns after the pad). The chip's tree alone misses the 3.5 ns
insertion, and the partition's flops are clocked 2.3 ns ahead of the chip's (means 2.34 and 4.62 ns). That
lead is what the flat timing shows:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns), endpoints
     - worst setup into / out of the partition
     - worst hold into / out of the partition (endpoints)
   * - func, slow
     - -0.15 / -0.29
     - -1.52 / -117.9, 97
     - +1.32 / +7.99
     - +2.79 / -1.52 (97)
   * - func, fast
     - +3.18 / 0
     - -0.75 / -60.0, 109
     - +6.74 / +9.80
     - +1.11 / -0.75 (97)
   * - shift, slow
     - +0.68 / 0
     - -1.53 / -122.4, 104
     - +1.09 / +46.80
     - +2.58 / -1.53 (104)
   * - shift, fast
     - +6.33 / 0
     - -0.75 / -61.5, 104
     - +6.77 / +48.49
     - +1.04 / -0.75 (104)

Every hold miss at the slow corner is on a path out of the partition, launched 2.3 ns early and captured by
the chip's later clock::

   FLAT func slow out of the partition, hold: -1.516 ns, u_edi/u_interp/out_x[6]$_DFFE_PN0P_/Q to u_history/x9[6]$_DFFE_PN0P_/D, 97 endpoints violated

The two setup misses are the chip's own (``u_vout_buffer/u_ob3/u_macro/A_MEN`` on vin_clk, -0.15 ns). The
chip's later trees brought its flops and the partition's together, as the next section shows.

Both levels routed
------------------

Last, both levels were routed: the partition of commit 4d63bb3, read as its sign-off run wrote it
(``layout/final.v`` and the slow and fast SPEF), and the chip of commit 4003619 with route changes not yet
committed, read as its flow wrote it (``6_final.v`` and the flow's own extraction). The chip has no sign-off
SPEF yet, so its one extraction serves both corners, without sign-off's corner scale on capacitance (1.12 at
slow, 0.88 at fast). The clock check passes:

.. list-table::
   :header-rows: 1

   * - core_clk sinks
     - pins
     - arrival (ns)
     - spread (ns)
   * - chip flops
     - 1,309
     - 2.616 to 2.969
     - 0.353
   * - partition flops
     - 5,442
     - 2.598 to 2.951
     - 0.353
   * - chip lockup latches
     - 8
     - 2.673 to 2.866
     - 0.192
   * - history SRAMs
     - 2
     - 1.888, 1.889
     -
   * - line-store SRAMs
     - 3
     - 2.499 to 2.737
     -

::

   CLOCK insertion 2.969 ns at u_vout_fifo/mem[197]$_DFFE_PN0P_/CLK (limit 3.50)
   CLOCK skew over the flops 0.371 ns, u_edi/u_line_store/read_done[2]$_DFF_PN0_/CLK to u_vout_fifo/mem[197]$_DFFE_PN0P_/CLK (limit 0.60)
   CLOCK PASS

On the chip's second tree, before it was routed, the same check read 3.241 ns and 0.567 ns.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns), endpoints
     - worst setup into / out of the partition
     - worst hold into / out of the partition
   * - func, slow
     - +0.48 / 0
     - -2.37 / -67.5, 30
     - +4.18 / +6.05
     - +0.58 / +0.38
   * - func, fast
     - +2.92 / 0
     - -0.29 / -6.1, 37
     - +8.29 / +9.06
     - +0.19 / +0.07
   * - shift, slow
     - +1.27 / 0
     - -0.27 / -0.60, 6
     - +1.58 / +44.62
     - +0.58 / +0.38
   * - shift, fast
     - +6.97 / 0
     - -0.16 / -0.65, 16
     - +7.41 / +47.63
     - +0.19 / +0.07

Every path across the partition's edge meets setup and hold in both modes and at both corners. The closest
is a hold path out of the partition at the fast corner::

   FLAT func fast out of the partition, hold: 0.066 ns, u_edi/u_interp/out_corig[1]$_DFFE_PN0P_/Q to u_motion_detect/out_corig[1]$_DFFE_PN0P_/D, 0 endpoints violated

The misses left are the chip's own and one inside the partition:

* the video input hold at ``u_vin_capture`` (``pb_q[8]``, -2.37 ns at slow and -0.29 ns at fast),
* the scan link into the falling-edge MISO register in shift (``u_spi/shift_out[10]`` SCD, -0.27 ns at slow),
* the output hold at ``vout_p0[2]`` at fast (-0.02 ns),
* three line-store data inputs of ``u_ls1`` at fast (``A_DIN[16]`` to ``[18]``, -0.02 ns). The partition
  timed alone on the same SPEF misses there by 0.023 ns too, so it is not a flat effect. A path inside the
  partition times the same flat and alone on sign-off's SPEF, cell by cell.

How the checks fail
-------------------

Each script was run on bad inputs once:

* With no final netlists (the default), every session stops with ``FLAT ERROR no netlist
  build/dei_edi/6_final.v`` (and ``CLOCK ERROR`` alike), exit code 2.
* A SPEF path that does not exist gives ``CLOCK ERROR no SPEF ...``, exit code 2.
* The partition's placement SPEF with its clock tree netlist gives ``CLOCK ERROR 3700 loaded nets without
  parasitics and 738 only partly annotated``, exit code 2.
* On the partition's tree under the placed chip (skew 7.366 ns, from the chip's unbuffered clock net), the
  check passes with the skew limit at 8 ns and ends with ``CLOCK FAIL: skew over the limit``, exit code 1,
  at 7.3 ns.

Not checked
-----------

The chip's sign-off SPEF has not been read, because the chip has had no sign-off timing run yet. Its side of
the last run rests on the flow's one extraction for both corners. The join was tried on OpenROAD's estimated
SPEF, on a copy of it with a name map, on the partition flow's extraction (ohm, coupling capacitors) and on
sign-off's ('|' as divider, scaled capacitance unit). The placement figures use ideal clocks. No other flat
timer was run for comparison.
