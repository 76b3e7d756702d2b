Flat timing from placement to the routed partition
==================================================

This is the first time we timed the chip flat, with the partition's netlist linked under ``u_edi`` in place
of its Liberty view (``make flat-timing`` and ``make clock-insertion``, scripts of commit 86b13ea, OpenSTA on
two threads). Neither level was routed at first, so the first run used the placed netlists of commit 5337e06 (the
partition's ``4_place.v``, and the chip's netlist written from ``3_place.odb`` by ``write_verilog``) with
ideal clocks. The parasitics came from ``estimate_parasitics -placement`` on each level's database. The chip
is still not routed, so every figure in this record is an estimate::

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

After the clock trees
---------------------

Both levels then got their first clock trees: the partition's of commit 08f6615 and the chip's from its
tree stage, whose scripts are not committed yet. We wrote both netlists from the tree databases and their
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
(1.66 to 1.92 ns, with ``u_edi/clk`` reached 0.64 ns after the pad). The chip's tree alone misses the 3.5 ns insertion, and the
partition's flops are clocked 2.3 ns ahead of the chip's (means 2.34 and 4.62 ns). That lead is what the
flat timing shows:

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
chip's tree has to bring its own flops and the partition's within 0.6 ns of each other, and all of them
within 3.5 ns of the pad.

Routed partition under the chip's second tree
---------------------------------------------

The partition was then routed, and its sign-off run wrote ``layout/final.v`` and the slow and fast SPEF,
which we read as they are. The chip's tree stage was rerun (scripts still uncommitted), and its netlist and
parasitics were taken as before, so the chip's side is still estimated from placement. The clock check
passes, though with only 33 ps to spare on the skew:

.. list-table::
   :header-rows: 1

   * - core_clk sinks
     - pins
     - arrival (ns)
     - spread (ns)
   * - chip flops
     - 1,309
     - 2.711 to 3.241
     - 0.531
   * - partition flops
     - 5,442
     - 2.675 to 3.028
     - 0.353
   * - chip lockup latches
     - 8
     - 2.879 to 3.118
     - 0.239
   * - history SRAMs
     - 2
     - 2.109, 2.110
     -
   * - line-store SRAMs
     - 3
     - 2.576 to 2.814
     -

::

   CLOCK insertion 3.241 ns at u_blender/out_last$_DFFE_PN0P_/CLK (limit 3.50)
   CLOCK skew over the flops 0.567 ns, u_edi/u_line_store/read_done[2]$_DFF_PN0_/CLK to u_blender/out_last$_DFFE_PN0P_/CLK (limit 0.60)
   CLOCK PASS

With the partition flow's own extraction in place of sign-off's (one RC for both corners, without the
12% slow-corner scale), the partition's flops arrive about 0.05 ns earlier and the skew reads 0.616 ns, a
miss. The margin is therefore smaller than the uncertainty of the chip's estimated wires.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns), endpoints
     - worst setup into / out of the partition
     - worst hold into / out of the partition
   * - func, slow
     - -0.13 / -0.25
     - -2.52 / -73.3, 30
     - +3.61 / +6.14
     - +0.74 / +0.30
   * - func, fast
     - +2.88 / 0
     - -0.31 / -7.7, 33
     - +8.06 / +9.08
     - +0.24 / +0.05
   * - shift, slow
     - +0.72 / 0
     - +0.05 / 0, 0
     - +1.32 / +44.71
     - +0.74 / +0.30
   * - shift, fast
     - +6.34 / 0
     - -0.02 / -0.05, 3
     - +7.15 / +47.65
     - +0.24 / +0.05

Every path across the partition's edge now meets setup and hold. The misses left are the chip's own, the
video input hold at ``u_vin_capture`` (``pa_q[1]`` -2.52 ns at slow, ``pb_q[7]`` -0.31 ns at fast) and the
output buffer's ``A_MEN`` setup (-0.13 ns), and three line-store data inputs inside the partition at the fast
corner (``u_ls1`` ``A_DIN[16]`` to ``[18]``, -0.02 ns). The partition timed alone on the same SPEF misses that
last one by 0.023 ns too, so it is not a flat effect. A path inside the partition times the same flat and alone
on sign-off's SPEF, cell by cell.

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

The chip has no extracted parasitics yet, so its side of every run rests on placement estimates, and the
chip's sign-off SPEF has never been read. The join was tried on OpenROAD's estimated SPEF, on a copy of it
with a name map, on the partition flow's extraction (ohm, coupling capacitors) and on sign-off's ('|' as
divider, scaled capacitance unit). The placement figures use ideal clocks. No other flat timer was run for
comparison.
