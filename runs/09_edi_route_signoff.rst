Partition routed, and its first full sign-off
=============================================

The partition was taken from its clock tree (:doc:`08_edi_clock_tree`) through global route, detailed
route, antenna repair, extraction and GDS (``make edi-gds``, eight threads), and ``signoff run
signoff/dei_edi.toml`` ran in full on the result (commit 4d63bb3). Detailed routing ended clean in 12
minutes from 8,397 markers at its first pass, and two rounds of diodes (193 in the first) took the antenna
violations from 163 nets to none.

First sign-off
--------------

Thirteen checks passed, among them equiv, rtl, gatesim (all twelve runs on the routed netlist), routing,
antenna, crossings, clocks, coverage and mutants. The misses, and what was done about each:

.. list-table::
   :header-rows: 1

   * - check
     - what it reported
     - cause and fix
   * - lvs, grid
     - ``VDD is in 2 pieces``; 2,000 supply pins cut off
     - The west SRAM cuts the rows, and the TopMetal1 straps over the west corners met the square only
       through the chip's TopMetal2. A Metal5 pair now runs through each corner channel to the first
       straps in the square. Laid over rails with vias down to them, the straps made a wall on Metal2 to
       Metal4 (global route overflow 1,424), so they lie midway between rails and meet TopMetal1 only.
       ``check_power_grid`` then passes on both nets at placement.
   * - parasitics, power, ir
     - 44 nets partly annotated; ``net diode_in_pb\[3\] not found``
     - The boundary diodes were named after their ports, brackets included, which broke the SPEF's name
       map. They are now named ``diode_in_pb_3``.
   * - electrical
     - fanout 9 at two tree buffers; slew 0.74 ns at two SRAM data inputs (limit 0.60); six register
       outputs up to 327 fF (limit 300)
     - The SRAM clock buffers had joined two full leaf nets: they now hang from the lowest net of the tree
       that has room. ``repair_design`` after the tree takes 20% margins on slew and capacitance.
   * - slack
     - hold -0.006 ns at fast, ``entry_y[8]`` to ``u_ls1/A_DIN[18]``, 2 endpoints
     - The hold margin after the tree rises from 0.10 to 0.15 ns.
   * - drc
     - 3 of 4 items; the pending row was stale
     - no rule broken outside the SRAMs (black boxes); density is judged at the chip.

The SRAM clocks now hang higher in the tree, so two SRAMs see the edge about 0.65 ns before the flops
(1.13 and 1.14 ns against a mean of 1.81 ns at slow), which the read paths gain and the write paths lose.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, own extraction unless noted)
     - first route (4d63bb3)
     - second route (73a5a3e)
   * - setup WNS / TNS, after the tree
     - +0.94 / 0 ns
     - +1.17 / 0 ns
   * - global route overflow
     - 21
     - 41
   * - detailed route markers
     - 0
     - 0
   * - antenna nets before repair / after
     - 163 / 0
     - 151 / 0
   * - flop clock arrival, slow
     - 1.61 to 1.94 ns (mean 1.77)
     - 1.63 to 1.95 ns (mean 1.78)
   * - setup WNS, extracted
     - +1.78 ns
     - +1.38 ns
   * - hold WNS, extracted, slow / fast
     - +0.01 / +0.02 ns
     - +0.16 / +0.08 ns
   * - sign-off verdict
     - FAIL (13 passed)
     - PASS (28 passed, commit c0df907)

Second route and ECO
--------------------

The second route (commit 73a5a3e) passed every check but electrical: three ``pb_line`` register outputs
reached 335 fF at slow against 300, once sign-off scaled the extracted capacitance by 1.12, and after the
first ECO one port buffer (``input6521``) read 318 fF. The ECO stage (``eco.tcl``) reads the routed
database and a SPEF extracted in a session of its own, lists every driver within 15% of its limit, gives
the four scan flops the ``_2`` size and the port buffer the next size, clears the wires of the 30 nets
they touch and routes them again. Extraction in the ECO's own session had changed the router's wires at the
west SRAM's pins, and detailed routing then stopped on non-orthogonal segments (DRT-1010), hence the
separate session. The final run::

   SIGNOFF PASS dei_edi: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: ... power_mw=13.722 period_ns=11.429 setup_slack_ns=0.70096 hold_slack_ns=0.065215

The recorded figures are in ``runs/signoff.csv``. Not checked at this level: density (judged at the chip),
and the inside of the SRAMs (the kit's black boxes).
