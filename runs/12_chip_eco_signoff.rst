Chip ECO rounds and sign-off
============================

The chip of :doc:`10_chip_route_signoff` left eleven open items. We mended them on the routed database in
five more ECO rounds (``flow/almere_dei/eco2.tcl`` to ``eco6.tcl``), each against the parasitics of a
sign-off run on the round before, and checked each result with ``signoff run --only`` on every check but
the function group, DRC and LVS. The rounds ran on eight threads, the partition being its passing
``6_final`` of commit c0df907 throughout.

What each round changed
-----------------------

* **Round 2** (``6_4_eco``). The tree builder's 154 dummy loads had been legalised up to 1.1 mm from
  the buffers they load, and their wires slowed the edges around them: each went next to its driver.
  SCLK's falling-edge inverter drove its tree's root through 0.44 pF and moved next to it. Four
  buffers went in for registers more than 450 um from their clock driver (``u_blender/out_last`` and
  its neighbours, ``u_spi/shift_out[15]``). A ``sg13g2_mux2_1`` on scan_en now feeds each partition scan
  input: the chain in shift, ``pa_d[i]`` otherwise, as the RTL does. One diode went on
  ``u_history/sram_rdata[50]``.
* **Round 3** (``6_5_eco``). The new selects had hung on the scan_en pad's own net (2.6 ns of slew);
  they moved to the nearest scan flop's branch. Two OB3 outputs (71 fF against 64 fF) got a buffer each.
  Setup repair mended the static path from ``cfg_lines`` into ``v_q`` (-0.157 ns after round 2).
* **Round 4** (``6_6_eco``). The scan_en pad net still reached 127 diodes, left by earlier antenna rounds
  up to 2 mm from its two loads, and its edge took 3 ns. Every diode more than 30 um from each gate of its
  net came out (201). The video output delay cells went in: the step had matched no pin in rounds 2 and
  3 (the drive buffers' names carry a number that the resizer appends), so ``vout_p0[2]`` had stayed
  6 ps early.
* **Round 5** (``6_7_eco``). The scan-input selects and the buffers behind them were made stronger
  (flat timing read the path from ``pa_d`` 0.84 ns over its 11.4 ns bound), and one ``buf_1`` repeater
  that drove 354 fF became a ``buf_4``. Its hold repair at a 0.1 ns margin put 1.4 ns of delay cells on
  the path into ``v_q``, which then missed by 1.03 ns.
* **Round 6** (``6_8_eco``). A ``sg13g2_buf_16`` next to ``u_vout_format/_1231_`` now drives the 0.41 pF
  wire into ``v_q``'s logic, with no other repair.

The resizer's ``repair_antennas`` crashed (in ``setDiodeLoc``) on the databases of rounds 4 to 6, in the
ECO session and in one of its own. Those rounds therefore end with ``antenna_diodes.tcl``, which puts a
diode beside each gate that ``check_antennas`` marks and routes again (two, three and zero diodes).

Two more changes came with the final views. The 80 signal ports lay on their bond pads' TopMetal2, which
failed routing's ``top_layer`` (Metal5). The bond pad's pin stack runs from Metal2 to TopMetal2, so
``final.tcl`` now puts each port's shape on its Metal5; no signal is drawn above Metal5. The chip GDS gets
Activ and GatPoly fill outside every cell (``scripts/chip_fill_feol.py``), since the kit's own step does
not end on this die. On the GDS of round 3 the kit's density deck, cut to its Activ and GatPoly rules,
read Activ 30.4% without that fill and 35.7% with it (at least 35%), and GatPoly 14.9% and 18.3% (at
least 15%).

Results by round
----------------

.. list-table:: ``signoff run --only`` on the final database of each round (equiv, rtl, structure,
   crossings, layout and timing checks)
   :header-rows: 1

   * - after round
     - run
     - failing items
   * - 2
     - ``so-quick``
     - scan_en slew 2.58 ns; OB3 outputs 71.8 fF; ``v_q`` bound -0.157 ns; ``vout_p0[2]`` 6 ps early;
       crossings (the new ``pa_d`` path unlisted); top_layer
   * - 3
     - ``so-quick2``
     - scan_en slew 2.97 ns; OB1 ``B_DOUT[8]`` 67.5 fF, one cell 301 fF; ``vout_p0[2]`` 6 ps early
   * - 4
     - ``so-quick3``
     - one repeater 354 fF
   * - 5
     - ``so-quick4``
     - ``v_q`` bound -1.026 ns
   * - 6
     - ``so-quick5``
     - none: setup +0.081 ns, hold +0.045 ns (slow) and +0.069 ns (fast), port skew 1.455 ns, clock-pin
       slew 74.5 ps at typical

Sign-off
--------

``signoff run signoff/almere_dei.toml --record`` ran in full on the GDS of round 6 (commit 96a4f30), both
modes and every corner, in 110 minutes, and recorded its figures in ``runs/signoff.csv``::

   SIGNOFF FAIL almere_dei (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record
   fail rule/M2Fil.h: 7 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
   figures: power_mw=38.466 setup_slack_ns=0.081059 hold_slack_ns=0.044561 cell_area_um2=3.0432e+05

LVS passes all 26 items. The back-end, front-end and well rules find nothing but the 1,117 ``Pad.fR``
markers where the kit's bond pads meet their I/O cells, which sign-off notes and does not count. The
Activ and GatPoly density now pass. Static drop from the supply pads is 0.21% on VDD and 0.17% on VSS.

DRC fails on metal density alone: 18 windows of 800 um have less than 25% of metal and fill, 3 on
Metal1 (23.7% to 24.2%), 7 on Metal2, 2 each on Metal3 and Metal4 and 4 on Metal5. The worst lie inside
the partition. In the window from (800, 1200) um, Metal2 holds 11.8% of wires and 1.1% of the kit's fill,
and Metal3, Metal4 and Metal5 reach 17.4%, 15.4% and 16.0%. The kit's fill squares need gaps that the
partition's routing seldom leaves. A trial with 2 um squares at 0.6 um spacing, 0.42 um from wires, added
3.7% on Metal2 in that window, so fill at the chip cannot close it. The partition needs more metal of its
own, from grid straps on the middle layers or a fill of its own before its sign-off.

Sign-off does not check the antenna rule on the partition's inputs and the output pads, for want of
antenna values in their LEFs (a note in its antenna check). A stricter copy of the kit's antenna deck,
which counts no driver that only a higher metal joins, was started on the final GDS and stopped after
65 minutes at its Metal4 ratios, unfinished, so those nets stay unchecked.

A full run on the GDS of round 2 (``so-pre``) found none of the 3,072 ``metal1_pin_Offgrid`` markers of
run 10. They lay in the kit's SRAMs inside the partition. Most likely sign-off read the partition in full
in run 10, where the merged copy differed from the partition's own GDS, and reads it as a black box now
that the two are equal; this was not traced in sign-off's scripts. That run's LVS
failed only because its GDS came from an older DEF: two GDS jobs had run at once into the same folder.

Flat timing over both levels on the final netlists (``make flat-timing``, each level's sign-off SPEF,
which ``spef_merge.py`` now joins with the chip's ``|`` divider; before, 25,702 partition nets were left
unannotated). The other project checks ran on the same netlists: ``make scan-shift`` passes (956 to 967
flops a chain, its tracer now passing through the scan-input selects, and seen to fail with a select
whose S pin is not on the scan enable), ``make reset-x`` passes, ``make clock-insertion`` gives 3.049 ns
and 0.474 ns of skew (limits 3.5 and 0.6 ns, but over the 3.0 ns at which the plan moves the floorplan,
at ``u_blender/out_sol``, behind a clock buffer of round 2), and flat utilisation is 51.2% (target 48%).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - -0.050 (OB0 ``A_ADDR[5]``)
     - -0.001 (``pa_q[7]``)
   * - func, fast
     - +2.291
     - +0.022
   * - shift, slow
     - +0.653
     - +0.077
   * - shift, fast
     - +7.331
     - +0.051

Every path across the partition's edge meets. The two misses at func slow lie inside the chip, where
the chip's sign-off reads +0.081 ns and +0.045 ns on the same paths. The cause of that difference was not
found.

What was not checked
--------------------

The make rules run these rounds in order, but rounds 2 to 6 were written for this database: a rebuild
from the sources gives other cell names and other parasitics, and the named edits then find other or no
cells. The rounds ran with sign-off's parasitics (``CHIP_ECO_SPEF_SLOW`` and ``_FAST``), where a rebuild
uses the flow's own extraction.
