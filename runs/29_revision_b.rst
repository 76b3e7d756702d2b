Revision B, first build
======================

Revision B changes the base for the first time since the freeze: spare clusters at both levels, a
REVISION register whose bits are set by one Via1 each, antenna protection at the line-store SRAMs, the
partition's views from sign-off's scaled extraction, and chip hand-off models that time the video
outputs. This record covers its first build, stage by stage in one build folder, on main at commits
6c08113, 56bb309 and those that followed them in this record. It is not a clean ``make signoff``.

What the first runs found
-------------------------

**SRAM enable paths at global routing.** With the spares in, the partition's first placement put the
line store's SRAM enables (``entry_valid`` to ``u_ls2/u_macro/A_MEN``) on long nets that repair had
left with 0.19 to 0.47 ns of slack after the tree, by placement's estimate. Global routing then read
them 0.45 ns later::

    revision A, 6_grt: clk +1.230 ns
    revision B, 6_grt: clk -0.250 ns   (path entry_valid$_DFF_PN0_ -> u_line_store/u_ls2/u_macro, A_MEN)

The tree stage's setup repair now has a margin of 1.0 ns (``flow/dei_edi/cts.tcl``). With 0.5 ns the
route read +0.27 ns, with 1.0 ns +0.88 ns, and the cell area did not change (1,394,615 and 1,394,617
um2 with the SRAMs).

**Utilisation.** Release 1.1 stood at 47.93%, 5,579 um2 under the 48% target, and revision B adds about
11,500 um2: 26 clusters of 21 cells and 6 ties (10,140 um2), 219 SRAM input diodes (1,190 um2) and 24
revision cells (174 um2). The flow gave every SRAM pin held constant a tie cell of its own, 1,498 at the
chip and 636 in the partition (14,900 um2 together). Neighbouring pins of one macro at one value now
share a tie, eight at most (``flow/common/ties.tcl``): 1,498 ties became 194 and 636 became 84. At
placement the two levels came to 819,419 um2 of cells against release 1.1's 820,383 um2 at the same
stage.

**The revision straps and the placement check.** Drawn as special wiring from the floorplan on, the
strap failed OpenROAD's placement check at every stage (``DPL-0010 Blocked layers check failed``) on the
buffer beneath it. A placed test block showed the rule: a cell whose signal pins are joined fails where
another net's special wiring covers it, and the strap has to cover the buffer's input. Routing
obstructions in the strap's place pass the check and keep the router off. So each bit is held by
obstructions (Metal2 for the comb, Via1 for the two cuts) with its pins open from the floorplan to the
final stage, which draws the strap and joins the pins as the Via1 obstructions say
(``flow/almere_dei/revision.tcl``). The late change turns the straps back into obstructions first.

**Coverage of the revision wrappers.** An exclusion of ``revision_tie`` failed sign-off's coverage
check: ``fail exclude/revision_tie: this exclusion matches 0 points``. Coverage counts lines and
branches, and the wrapper has neither, so the configurations carry a comment in place of an exclusion.

Trace of revision A's 18 marked gates
-------------------------------------

``make strict-antenna-trace`` now traces each marked gate's net in the partition's GDS, layer by layer as
the deck connects it (its sums match the report's to 0.1), and names the pin, net and driver:

.. list-table::
   :header-rows: 1

   * - gates
     - deck / OpenROAD
     - pin
     - driver
     - cause
   * - 2
     - 218.7 / 196.4
     - ``u_ls0`` A_BIST_CLK
     - tie cell
     - tie some 450 um from its pin after global placement
   * - 2 + 2 + 2
     - 201.8 to 209.4 / 192.1 to 199.7
     - ``u_ls0`` A_BIST_DIN[13], [29], [55]
     - tie cells
     - as above
   * - 2
     - 211.8 / 156.1
     - ``u_ls2`` A_ADDR[6]
     - ``place5029`` (buf_16)
     - 154 um of Metal4 from the pin to a Metal5 hop
   * - 2
     - 210.8 / 148.9
     - ``u_ls1`` A_ADDR[4]
     - ``place5046`` (buf_2)
     - 146 um of Metal4 from the pin to a Metal5 run
   * - 4
     - 200.3 / 199.7
     - ``u_line_store/_1269_`` and ``_1283_`` A (nand2)
     - ``place5253`` (buf_1)
     - 472 um of Metal4 reaching the driver through a 1.7 um Metal5 hop
   * - 2
     - 202.7 / 199.3
     - ``u_interp/_563_`` A1 (a22oi)
     - ``_307_`` (nor2)
     - 515 um of Metal4 joining the driver by a 51 um Metal5 run

OpenROAD reads the SRAM pins low by each pin's ``ANTENNAMAXAREACAR`` (the metal inside the SRAM), which
its check leaves out, and the two standard-cell nets low by 0.6 and 3.4, the cell's own input metal.
A larger ``-ratio_margin`` in ``repair_antennas`` changed nothing on release 1.1's database. The fixes,
in that order: each SRAM tie goes back beside its pins after global placement (``place.tcl``), every
signal-driven SRAM input gets a diode beside its pin (``global_route.tcl``), and after routing every gate
that OpenROAD reads within 5% of its cumulative limit gets a diode beside it (``antenna.tcl``,
``scripts/antenna_margin.py``). On release 1.1's routed partition that last rule selects 24 gates,
among them the three standard cells above.

The build
---------

The partition was built three times to its routed database, the chip once from the partition's first
full build, and the late change once on that chip. Partition:

.. list-table::
   :header-rows: 1

   * - build
     - what changed
     - sign-off
   * - first (P1)
     - spares, SRAM ties beside their pins, SRAM diodes, 5% antenna margin; the chip's views come from it
     - FAIL: ``antenna`` (two nets that the post-route ECO rerouted, ``consist[1]`` at 242.5 and
       ``u_window/pb_line[199]`` at 264.1) and ``electrical`` (``pb_line[190]`` output 319.8 fF)
   * - second (P2)
     - its post-route ECO lists drivers within 23% of their limit and mends the antennas that its reroute
       breaks; its GDS is the one inside the chip's and the late change's GDS
     - FAIL: ``electrical`` (``u_window/pb_line[190]`` output 310.9 fF, limit 300); 27 checks pass,
       among them ``antenna``, ``drc`` (2,019 s), ``lvs``, ``slack`` (setup +0.859 ns, hold +0.068 ns),
       ``mutants``
   * - third (P3), in a folder of its own
     - the ECO reads sign-off's extraction, lists drivers within 5% and moves only the resized cells
     - PASS_P3

The third build ran its post-route ECO in two rounds (now the flow's ``6_eco_1`` and ``6_eco``). Its
first round, like the second build's, left ``pb_line[190]``'s output over the limit: that register was
under 255 fF on sign-off's extraction of the routed database, but the nets of the registers that the
round resized were routed again and its output reached 308.4 fF. The second round, on the first one's
extraction, resized it too. The stricter antenna deck marks no gate on the third build's partition GDS
(first round, 11 minutes)::

    STRICT_ANTENNA gates 0 (none), highest ratio 0.0, 0 with a diode
    STRICT_ANTENNA PASS (Ant.b allowed up to 220, other rules none)

On the first build's GDS it marked four gates on the two nets that the post-route ECO had rerouted
(ratio up to 265.0); revision A's 18 gates are gone.

The chip and the late change
----------------------------

The chip was built from the partition's first build (its views) and its GDS holds the second build's
partition. The late change was built on that chip with ``make eco-final``::

    eco cones: 1 nets left to the via edit: u_reg_file/revision[0]
    revision bit 0: Via1 moved from tie_low to tie_high
    REVISION 0x21, 1 vias moved
    eco moved: 13831 frozen standard cells, 0 moved, 0 resized, 0 removed, 551 added

``make revision-via`` compares the via stage's input and output::

    REVISION_VIA area of the bits: 339 shapes before, 1 removed, 1 added
    REVISION_VIA bit 0: 1 removed, 1 added
    REVISION_VIA bit 1: 0 removed, 0 added        (bits 2 to 7 the same)
    REVISION_VIA PASS build/almere_dei_eco/6_2_eco.odb to build/almere_dei_eco/6_3_revision.odb

It failed on a copy with a Metal3 shape added over bit 0's buffer ("not a Via1 cut: + obstruction -
Metal3") and when told that bit 1 changed instead of bit 0. Between the frozen chip's and the late
change's final databases the same area differs in fillers and in neighbouring nets that the ECO routed
again, which is why the check reads the via stage alone.

Project checks on this build:

.. list-table::
   :header-rows: 1

   * - check
     - chip
     - late change
   * - scan shift (``make scan-shift``)
     - PASS, 962 to 973 flops a chain (1.1%), spare flops included
     - PASS, 962 to 1,012 (4.9%)
   * - reset check (``make reset-x``)
     - PASS
     - PASS
   * - utilisation, flat over both levels
     - 47.9% (886,904 um2 of cells, with the spares)
     - not run
   * - spare list (``scripts/spare_check.py``)
     - partition PASS (16 clusters, 432 cells); chip FAIL: ``spare09_flop1`` placed but no longer fixed
     - not run (its straps are special wiring, which the list no longer reads)
   * - moved cells
     -
     - 0 of 13,831 frozen cells, 551 added (limit 3%)
