Revision B, first build
=======================

Revision B changes the base for the first time since the freeze: spare clusters at both levels, a
REVISION register whose bits are set by one Via1 each, antenna protection at the line-store SRAMs, the
partition's views from sign-off's scaled extraction, and chip hand-off models that time the video
outputs. This record covers its first build, stage by stage in one build folder. The chip and the late
change ran the flow of commit 56bb309, and the partition's third build that of ebd4411. The commits
between them (7525921, ebd4411) came from this build's findings: the partition's post-route ECO, the
REVISION strap's final drawing, the spares' fixed status through the chip's repairs, and the checks. It
is not a clean ``make signoff``.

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
     - PASS, 28 checks (``signoff run`` of a copy of ``signoff/dei_edi.toml`` whose three file paths
       name the third build's folder, ``--record``): setup +1.194 ns, hold +0.068 ns, 14.06 mW

The third build ran its post-route ECO in two rounds (now the flow's ``6_eco_1`` and ``6_eco``). Its
first round, like the second build's, left ``pb_line[190]``'s output over the limit: that register was
under 255 fF on sign-off's extraction of the routed database, but the nets of the registers that the
round resized were routed again and its output reached 308.4 fF. The second round, on the first one's
extraction, resized it too. The stricter antenna deck marks no gate on the third build's partition GDS
(its first round, 11 minutes)::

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

Sign-off of the chip (``signoff run signoff/almere_dei.toml --record``, about 104 minutes, DRC the
longest check at 6,157 s)::

    FAIL  placement    2 of 3 items passed
            fail legal: check_placement: blocked layers (16): u_reg_file/u_revision_0/buffer, ...
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 9 of 13813 loaded nets have no or partial parasitics: u_reg_file/u_revision_7/select, ...
    FAIL  levels       0 of 1 items passed
            fail dei_edi: build/signoff/dei_edi/report.json says FAIL
    PASS  drc, lvs (26 of 26), antenna, slack, electrical, equiv, gatesim, mutants, ir, power, ... (27 checks)
    figures: synth_cells=8699 cell_area_um2=2.9269e+05 power_mw=39.589 setup_slack_ns=0.50302 hold_slack_ns=0.050252

The straps were special wiring then. The flow now draws each strap in the final stage as its select
net's own routing (``dbWireEncoder``: from the buffer's Via1 along the Metal2 comb to the selected tie's
Via1). ``final.tcl`` run that way on a copy of the chip's last ECO round, and ``signoff run --only
placement,parasitics`` of a copy of the configuration that names that database::

    PASS  placement    3 of 3 items passed
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 13813 loaded nets have no or partial parasitics (unrouted or open?): net782

``net782`` is one of the shared SRAM ties, on eight pins of OB1 (``A_BIST_DIN[11]``, ``B_BIST_DIN[11]``,
``B_DIN[11]``, ...). Every pin is touched by the net's wires, but in sign-off's SPEF ``A_BIST_DIN[11]``
joins only an internal node that joins nothing else: the router reached it by a short Metal2 jog between
two pins 0.25 um apart, which the extraction's graph does not join. It stays open; a tie of its own for
such neighbouring pins would avoid it. ``levels`` read the second build's partition report; the third
build's passes, in its own folder.

The late change's sign-off (``signoff run signoff/almere_dei_eco.toml --record``) fails the same three
checks for the same causes and passes the other 28, ``frozen`` (7 of 7) and the netlist simulation of the
bench, which reads 0x21 at 0x09, among them::

    figures: synth_cells=8964 cell_area_um2=3.0004e+05 power_mw=39.652 setup_slack_ns=0.50067 hold_slack_ns=0.0525
    SIGNOFF FAIL almere_dei_eco (not signed off): 28 passed; failed: placement, parasitics, levels

Worst slack of each sign-off check against release 1.1's chip (``scripts/slack_compare.py``):

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - release 1.1 (ns)
     - revision B (ns)
     - change (ns)
     - revision B: worst path
   * - hold
     - func
     - slow_1p08V_125C
     - +0.168 (pass)
     - +0.163 (pass)
     - -0.005
     - ``pb_d[3] to u_vin_capture/pb_q[3]$_DFF_PN0_/D``
   * - output_hold
     - func
     - slow_1p08V_125C
     - +1.944 (pass)
     - +1.979 (pass)
     - +0.035
     - ``u_vout_format/vout_p0[19]$_DFF_PN0_/Q to vout_p0[19]``
   * - output_setup
     - func
     - slow_1p08V_125C
     - +0.265 (pass)
     - +0.503 (pass)
     - +0.238
     - ``u_vout_format/vout_p1[9]$_DFF_PN0_/Q to vout_p1[9]``
   * - pulse_width
     - func
     - slow_1p08V_125C
     - +4.046 (pass)
     - +4.041 (pass)
     - -0.005
     - ``u_blender/out_interp[6]$_DFFE_PN0P_/CLK``
   * - recovery
     - func
     - slow_1p08V_125C
     - +2.384 (pass)
     - +3.582 (pass)
     - +1.198
     - ``spi_cs_n to u_spi/shift_in[3]$_DFF_PN0_/RESET_B``
   * - removal
     - func
     - slow_1p08V_125C
     - +1.472 (pass)
     - +1.389 (pass)
     - -0.083
     - ``u_vin_rst_sync/rst_q$_DFF_PN0_/Q to u_vout_fifo/rd_stop$_DFF_PN1_/RESET_B``
   * - setup
     - func
     - slow_1p08V_125C
     - +0.529 (pass)
     - +0.664 (pass)
     - +0.135
     - ``u_reg_file/cfg_lines[1]$_DFFE_PN0P_/Q to u_vout_format/v_q$_DFF_PN0_/D``
   * - hold
     - func
     - typ_1p20V_25C
     - +0.121 (pass)
     - +0.120 (pass)
     - -0.001
     - ``u_vout_format/k0_q$_DFF_PN0_/Q to u_vout_format/pend_k0$_DFFE_PN0P_/D``
   * - output_hold
     - func
     - typ_1p20V_25C
     - +0.756 (pass)
     - +0.782 (pass)
     - +0.026
     - ``u_vout_format/vout_p0[19]$_DFF_PN0_/Q to vout_p0[19]``
   * - output_setup
     - func
     - typ_1p20V_25C
     - +2.397 (pass)
     - +2.525 (pass)
     - +0.128
     - ``u_vout_format/vout_p1[9]$_DFF_PN0_/Q to vout_p1[9]``
   * - pulse_width
     - func
     - typ_1p20V_25C
     - +4.367 (pass)
     - +4.356 (pass)
     - -0.011
     - ``u_blender/out_interp[6]$_DFFE_PN0P_/CLK``
   * - recovery
     - func
     - typ_1p20V_25C
     - +2.997 (pass)
     - +3.703 (pass)
     - +0.706
     - ``spi_cs_n to u_spi/shift_in[3]$_DFF_PN0_/RESET_B``
   * - removal
     - func
     - typ_1p20V_25C
     - +0.849 (pass)
     - +0.791 (pass)
     - -0.058
     - ``u_vin_rst_sync/rst_q$_DFF_PN0_/Q to u_vout_fifo/rd_stop$_DFF_PN1_/RESET_B``
   * - setup
     - func
     - typ_1p20V_25C
     - +2.585 (pass)
     - +2.604 (pass)
     - +0.019
     - ``pa_d[5] to u_vin_capture/_315_/SCD``
   * - hold
     - func
     - fast_1p32V_m40C
     - +0.064 (pass)
     - +0.076 (pass)
     - +0.012
     - ``u_vin_capture/hold_pix[11]$_DFFE_PN0P_/Q to u_vin_fifo/mem[521]$_DFFE_PN0P_/D``
   * - output_hold
     - func
     - fast_1p32V_m40C
     - +0.104 (pass)
     - +0.115 (pass)
     - +0.011
     - ``u_vout_format/vout_p1[1]$_DFF_PN0_/Q to vout_p1[1]``
   * - output_setup
     - func
     - fast_1p32V_m40C
     - +3.580 (pass)
     - +3.632 (pass)
     - +0.051
     - ``u_vout_format/vout_p1[9]$_DFF_PN0_/Q to vout_p1[9]``
   * - pulse_width
     - func
     - fast_1p32V_m40C
     - +4.607 (pass)
     - +4.597 (pass)
     - -0.011
     - ``u_blender/out_interp[6]$_DFFE_PN0P_/CLK``
   * - recovery
     - func
     - fast_1p32V_m40C
     - +3.404 (pass)
     - +3.838 (pass)
     - +0.434
     - ``spi_cs_n to u_spi/shift_in[3]$_DFF_PN0_/RESET_B``
   * - removal
     - func
     - fast_1p32V_m40C
     - +0.498 (pass)
     - +0.461 (pass)
     - -0.037
     - ``u_vin_rst_sync/rst_q$_DFF_PN0_/Q to u_vout_fifo/rd_stop$_DFF_PN1_/RESET_B``
   * - setup
     - func
     - fast_1p32V_m40C
     - +3.015 (pass)
     - +3.027 (pass)
     - +0.011
     - ``pa_d[5] to u_vin_capture/_315_/SCD``
   * - hold
     - shift
     - slow_1p08V_125C
     - +0.168 (pass)
     - +0.164 (pass)
     - -0.004
     - ``u_vout_format/k0_q$_DFF_PN0_/Q to u_vout_format/pend_k0$_DFFE_PN0P_/D``
   * - output_hold
     - shift
     - slow_1p08V_125C
     - +6.662 (pass)
     - +6.691 (pass)
     - +0.028
     - ``core_clk to vout_clk``
   * - output_setup
     - shift
     - slow_1p08V_125C
     - +4.267 (pass)
     - +3.795 (pass)
     - -0.473
     - ``u_spi/shift_out[15]$_DFF_NN0_/Q to spi_miso``
   * - pulse_width
     - shift
     - slow_1p08V_125C
     - +23.332 (pass)
     - +23.304 (pass)
     - -0.028
     - ``u_vin_capture/act$_DFFE_PN0P_/CLK``
   * - recovery
     - shift
     - slow_1p08V_125C
     - +3.300 (pass)
     - +2.615 (pass)
     - -0.684
     - ``rst_n to u_vin_capture/t_cnt[10]$_DFFE_PN0P_/RESET_B``
   * - setup
     - shift
     - slow_1p08V_125C
     - +2.146 (pass)
     - +2.478 (pass)
     - +0.332
     - ``rst_n to u_vout_fifo/_2354_/GATE``
   * - hold
     - shift
     - typ_1p20V_25C
     - +0.121 (pass)
     - +0.120 (pass)
     - -0.001
     - ``u_vout_format/k0_q$_DFF_PN0_/Q to u_vout_format/pend_k0$_DFFE_PN0P_/D``
   * - output_hold
     - shift
     - typ_1p20V_25C
     - +4.140 (pass)
     - +4.158 (pass)
     - +0.018
     - ``core_clk to vout_clk``
   * - output_setup
     - shift
     - typ_1p20V_25C
     - +7.899 (pass)
     - +7.601 (pass)
     - -0.298
     - ``u_spi/shift_out[15]$_DFF_NN0_/Q to spi_miso``
   * - pulse_width
     - shift
     - typ_1p20V_25C
     - +23.636 (pass)
     - +23.616 (pass)
     - -0.020
     - ``u_vin_capture/act$_DFFE_PN0P_/CLK``
   * - recovery
     - shift
     - typ_1p20V_25C
     - +6.658 (pass)
     - +6.016 (pass)
     - -0.641
     - ``rst_n to u_vin_capture/t_cnt[10]$_DFFE_PN0P_/RESET_B``
   * - setup
     - shift
     - typ_1p20V_25C
     - +6.003 (pass)
     - +6.093 (pass)
     - +0.090
     - ``rst_n to u_vout_fifo/_2354_/GATE``
   * - hold
     - shift
     - fast_1p32V_m40C
     - +0.050 (pass)
     - +0.050 (pass)
     - -0.000
     - ``u_vout_fifo/mem[535]$_DFFE_PN0P_/Q to u_vout_buffer/u_ob3/u_macro/A_DIN[2]``
   * - output_hold
     - shift
     - fast_1p32V_m40C
     - +2.882 (pass)
     - +2.894 (pass)
     - +0.012
     - ``core_clk to vout_clk``
   * - output_setup
     - shift
     - fast_1p32V_m40C
     - +9.818 (pass)
     - +9.609 (pass)
     - -0.209
     - ``u_spi/shift_out[15]$_DFF_NN0_/Q to spi_miso``
   * - pulse_width
     - shift
     - fast_1p32V_m40C
     - +23.893 (pass)
     - +23.883 (pass)
     - -0.010
     - ``u_blender/out_interp[6]$_DFFE_PN0P_/CLK``
   * - recovery
     - shift
     - fast_1p32V_m40C
     - +8.449 (pass)
     - +7.990 (pass)
     - -0.459
     - ``rst_n to u_vin_capture/t_cnt[10]$_DFFE_PN0P_/RESET_B``
   * - setup
     - shift
     - fast_1p32V_m40C
     - +7.928 (pass)
     - +7.853 (pass)
     - -0.075
     - ``rst_n to u_vout_fifo/_2354_/GATE``

Checks that lost more than 20 ps all pass with margin: removal in ``func`` (83, 58 and 37 ps, on
``u_vin_rst_sync/rst_q`` to ``u_vout_fifo/rd_stop``), and in ``shift`` the MISO output (473, 298 and
209 ps), recovery from ``rst_n`` (684, 641 and 459 ps), pulse width (28 ps) and setup at the fast corner
(75 ps). The chip was placed and its trees built afresh with the spares, shared ties and REVISION cells,
and these paths run through the reset and SPI trees, whose buffers came out elsewhere; they were not
traced further.

Not run in this session: a clean ``make signoff``, any release run, flat timing and clock insertion over
both levels (they read sign-off's parasitics of both levels, and the chip's was from a partition other
than the one that passed), the hand-off and its correlation on revision B, the stricter deck on the chip's
and the late change's GDS, and the late change's utilisation and spare list.
