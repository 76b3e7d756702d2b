Flat timing at placement
========================

This is the first time we timed the chip flat, with the partition's netlist linked under ``u_edi`` in place
of its Liberty view (``make flat-timing`` and ``make clock-insertion``, scripts of commit 86b13ea, OpenSTA on
two threads). Neither level is routed yet, so the run used the placed netlists of commit 5337e06 (the
partition's ``4_place.v``, and the chip's netlist written from ``3_place.odb`` by ``write_verilog``). The
parasitics came from ``estimate_parasitics -placement`` on each level's database, and the clocks were
ideal. Every figure below is therefore an estimate from placement, not from extracted parasitics::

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

Results
-------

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

Clock insertion
---------------

The chip has no clock tree yet, so core_clk insertion and skew can't be judged. We ran the check once with the
partition's latest tree (commit 08f6615, its ``5_cts.odb`` with placement parasitics) under the placed chip.
It counts 1,309 chip flops, 5,442 partition flops, 8 scan lockup latches and 5 SRAM clock pins (the two
history SRAMs and the three line stores). The partition's flops spread by 0.33 ns there, against 0.26 ns for
the partition alone. Their arrivals (5.7 to 6.0 ns), and up to 10.6 ns at the chip's flops, come from the
chip's unbuffered core_clk net and say nothing yet about the planned trunk.

How the checks fail
-------------------

Each script was run on bad inputs once:

* With no final netlists (the default), every session stops with ``FLAT ERROR no netlist
  build/dei_edi/6_final.v`` (and ``CLOCK ERROR`` alike), exit code 2.
* A SPEF path that does not exist gives ``CLOCK ERROR no SPEF ...``, exit code 2.
* The partition's placement SPEF with its clock tree netlist gives ``CLOCK ERROR 3700 loaded nets without
  parasitics and 738 only partly annotated``, exit code 2.
* With the skew limit at 8 ns the check passes (7.366 ns on this data). At 7.3 ns it ends with
  ``CLOCK FAIL: skew over the limit``, exit code 1.

Not checked
-----------

No level has extracted parasitics yet, so the sign-off SPEF files have not been read. The join was tried on
OpenROAD's estimated SPEF, and on a copy of both files rewritten with a name map, which gave the same joined
file. Coupling capacitance was not in either. Flat timing used ideal clocks, and the figures were not compared
with another flat timer.
