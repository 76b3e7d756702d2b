Late change as an ECO on the frozen chip
========================================

The late change (scene-cut clear of the motion history, CUT_THRESHOLD at 0x08) went into the frozen
chip's routed database ``build/almere_dei/6_final.odb`` as a functional ECO. The die, pads, macros and
partition are unchanged. Its RTL is ``eco/late_change.patch``, applied to a copy by ``make eco-rtl``.

Finding the change
------------------

The patched chip RTL was synthesized with the frozen chip's settings (``make eco-synth``). Synthesis
numbers its own cells across the whole design, and ABC restructured modules that the patch does not
touch (the blender's cell mix changed), so a plain netlist compare found 789 changed endpoints and
3,942 cells to copy. ``scripts/eco_cones.py`` now pairs auto-named clock gates by the registers they
drive, stops cones at the RTL's module ports, and compares every endpoint of another structure by
function in z3. Of 613 such endpoints 146 differ, and 129 of those only read history-bank bits that
synthesis named in another order (the bank is a two-word array). The remaining 117 read a new register
or port::

    eco cones: 613 endpoints of another structure, 146 of them of another function, 129 of those only through registers named in another order
    eco cones: 177 boundary cells paired by their loads, 117 changed endpoints, 404 new cells (42 registers, clock gates or macros), 0 module port nets with a new driver, 0 registers removed

The 117 are the clear flag, the 16 SPI read-data bits, and the 40 new registers (``motion_total``, 24,
and ``cfg_cut_threshold``, 16) with their two clock gates. 17 frozen endpoints take the new logic.

Placing and routing it
----------------------

``flow/almere_dei_eco/eco.tcl`` creates the 404 cells, starts each at the mean of the pins it connects
to and legalises them with every frozen cell locked. Registers keep the patched netlist's names, so that
equivalence pairs them. The two new clock gates join the nearest leaf of the core clock's tree with room
(not a delay-cell branch, which sets the port registers' skew), and reach their 24 and 16 registers
through five ``buf_4`` of at most eight loads. Loads on frozen nets sit behind 97 ``buf_2`` taps of their
own, so that no frozen net gains more than one load a group; six full nets handed their nearest frozen
load to the tap. Repair then runs with every frozen cell and net marked do-not-touch, on wires estimated
from placement, and the changed nets are routed again. The replaced cones stay in place without loads.
The antenna stage puts diodes in with every other cell locked (``CHIP_ANTENNA_HOLD``).

A first pass had left the new logic on pin loads alone and on the frozen nets themselves. Its sign-off
on every check but the function group, DRC, LVS and IR read::

    fail setup/func/slow_1p08V_125C: -2.794 ns (at least 0), u_history/motion_total[1]$_DFFE_PN0P_/Q to u_history/clear$_DFFE_PN1P_/D
    fail fanout/func/slow_1p08V_125C: 6 pins over; worst u_core_dp_rst_sync/_8_/Y 27 (at most 8), u_history/_3755_/GCLK 24 (at most 8)
    fail slew/func/typ_1p20V_25C: 665.25 ps (at most 150), u_history/motion_total[6]$_DFFE_PN0P_/CLK; 40 of 2313 pins over
    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.5019 ns (at most 1.5), u_spi/shift_out[15]$_DFF_NN0_/CLK

Those four causes (no wire estimate in repair, the reset and threshold loads hung on frozen nets, the
gated clock's 24 loads, a clock gate on a delay-cell branch) are what the taps, clock buffers, estimate
and leaf choice above address. The same pass's antenna stage also moved two frozen inverters by a few
microns while seating its diodes, which is why that stage now holds every other cell.

The second pass, with the taps, read a combinational loop at five taps: a new synthesis buffer sat
both among a tap's loads and ahead of the net the tap was driven from. The search for a tap's driving
net now goes through frozen buffers only, and a tap sits next to its driver, since the first taps at
the middle of their loads hung up to 432 fF of wire on the frozen net (``cfg_consist[2]``). The same
pass showed why repair had passed the long path from ``motion_total`` to ``clear``: each scene of the
ECO session times on the frozen SPEF, so the new nets had no wire at all in repair, while sign-off read
1.6 ns edges on them. That path still missed by 2.15 ns there.

Third pass
----------

The third pass (taps through frozen buffers, taps at their driver, the clock buffers) routed clean of
antennas. Timed on its own extraction, it still missed by 2.82 ns on the same path, from
``u_history/motion_total[1]`` to ``u_history/clear``. The path has 20 new gates, and its nets were 130 to
270 um long (``eco_net_95``: 164 um between pins, 273 um routed, 0.07 pF), with slews up to 1.03 ns on
``nand3_1`` gates. The new cells had settled at the mean of their pins, in the middle of the history
controller, whose 50 um bins there are 88% to 101% full. Legalisation then spread the 286 cells there over
230 by 220 um.

``eco.tcl`` now draws the settled cells to the nearest 150 um window with twice their area of free rows
(here 1975, 1225 um, at about 40% use), by adding that point to each cell's mean with the weight of two
pins. The first round then read +0.84 ns on its own extraction, and the repair round on that extraction
(``eco_timing.tcl``, now without buffer removal, whose unbuffer move had crashed the resizer) found
nothing of the new logic to mend.

The same look showed that every chip repair session had timed func with ideal clocks. A command after
``read_sdc -mode`` acts on the last mode read, whatever ``set_mode`` names, so ``set_propagated_clock``
and the repair sessions' false path to the video outputs had both gone to shift alone. That held in the
frozen chip's grt and repair stages and in its ECO rounds too, whose figures come from sign-off on their
results, so none of them changes. ``chip_load_modes`` now reads those lines into each mode from files of
their own.

Sign-off
--------

On the third pass's GDS (kit seal ring and filler, the project's metal, Activ and GatPoly fill), the full
sign-off of the late change passed every check (``signoff run signoff/almere_dei_eco.toml -j 7
--record``, commit 56ccfbb)::

    SIGNOFF PASS almere_dei_eco: 31 passed; not applicable: rebuilt, faults, record

``[frozen]`` found no change to ports, pins, pin order, outline, the placement of frozen cells or the
clock tree beyond the names under ``except``, and equivalence proved all 2,289 registers and 42 outputs
equal to the patched synthesis. Frozen standard cells moved, resized or removed: 0 of 15,346 (``make
eco-moved``, limit 3%). The script had read 4.32% on the frozen chip's own ECO rounds, which is the
failing input it was seen on.

.. list-table:: Frozen chip and late change, sign-off figures
   :header-rows: 1

   * - figure
     - frozen (0d74b22)
     - late change (56ccfbb)
   * - setup, func slow (ns)
     - +0.081, ``OB0 A_ADDR[5]``
     - +0.066, ``cfg_lines[3]`` to ``v_q``
   * - hold, func slow / fast (ns)
     - +0.045 / +0.069
     - +0.045 / +0.097
   * - hold, shift slow / fast (ns)
     - +0.142 / +0.096
     - +0.184 / +0.096
   * - cells synthesised (chip level)
     - 8,677
     - 8,892
   * - cell area (um2)
     - 304,317
     - 310,593
   * - power, typical, workload (mW)
     - 38.47
     - 38.54
   * - IR drop VDD / VSS
     - 0.21% / 0.17%
     - 0.21% / 0.17%
   * - flat utilisation
     - 51.2%
     - 51.3%
   * - DRC, LVS
     - clean, 26 of 26
     - clean, 26 of 26

The worst setup path is a frozen one. The new logic reads ``cfg_lines[3]`` through a tap on the net of
``u_reg_file/_320_``, which took that inverter from 153 to 183 fF and the path from above +0.081 to
+0.066 ns. No path of the new logic is among the 30 worst setup paths of sign-off's report at func slow.

Flat timing over the late change's netlist and both sign-off extractions passes in both modes at both
corners (func slow setup +0.066 ns, hold +0.045 ns; ``make eco-checks``). The flat clock check does
not::

    CLOCK chip flops: 1349 pins, 2.592 to 3.310 ns, mean 2.779, spread 0.718 (latest u_history/motion_total[4]$_DFFE_PN0P_/CLK)
    CLOCK insertion 3.310 ns at u_history/motion_total[4]$_DFFE_PN0P_/CLK (limit 3.50)
    CLOCK skew over the flops 0.718 ns, u_reg_file/field_count[9]$_DFFE_PN0P_/CLK to u_history/motion_total[4]$_DFFE_PN0P_/CLK (limit 0.60)
    CLOCK FAIL: skew over the limit

The two new clock gates hang on a leaf net of the history registers' tree, whose flops see the clock at
about 2.8 ns, and reach their registers through the gate (0.24 ns) and an ``eco_clkbuf`` (0.26 ns). The
40 new registers are therefore clocked 0.3 to 0.5 ns after the frozen flops. Sign-off times those
paths with that skew and they meet, but the skew target of 0.6 ns is missed. The fix is to hang each gate
on the tree net whose arrival, plus the gate and its buffer, meets the frozen flops' mean, one or two
levels above the leaf.

``eco.tcl`` now does that by timing: each gate takes the tree net within 150 um whose arrival lies
nearest 0.5 ns before the nearest leaf's. A first try without the distance bound hung the threshold
register's gate 395 um from its net, on a branch that also clocks ``cfg_lines``, and the frozen path from
``cfg_lines[3]`` to ``v_q`` read -0.022 ns. With the bound both gates sit on
``clk_core_hist_regs_2_1_net``, 114 and 145 um away. That database was routed to its final stage in a
scratch folder and judged by sign-off without its GDS (``--only logic,layout,timing``)::

    SIGNOFF PARTIAL almere_dei_eco (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

Setup reads +0.077 ns and hold +0.045 ns. The flat clock check on the flow's own extraction (not
sign-off's, so an estimate) reads 3.033 ns insertion and 0.509 ns skew, against 3.223 and 0.707 ns for the
signed-off database on the same extraction. Its GDS, DRC, LVS and a full sign-off have not been run, so
the signed-off late change remains the one built by ``eco.tcl`` of commit 56ccfbb, and the skew miss stays
in ``signoff/pending`` until the new one signs off.

The project's other checks on the late change: the shift simulation passes through the same eight chains (956
to 967 flops), the four-state reset check passes on the patched RTL, and flat utilisation is 51.3%. The
40 new registers are plain flops outside the chains, since the chains belong to the frozen layout, so
scan does not reach the new logic.
