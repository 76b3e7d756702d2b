The late change on the rebuilt chip
===================================

The late change of :doc:`15_late_change_eco` was built again on the chip of :doc:`19_chip_rebuild`, with
the same patch, the same synthesis and ``flow/almere_dei_eco/eco.tcl`` of 72c2a8d, whose new clock gates
hang on the tree net whose arrival suits them. Only its parasitics changed: each session now reads the
flow's extraction with sign-off's corner scaling (:doc:`18_extraction_correlation`).

The cone search found the same change as before::

    eco cones: 613 endpoints of another structure, 146 of them of another function, 129 of those only through registers named in another order
    eco cones: 177 boundary cells paired by their loads, 117 changed endpoints, 404 new cells (42 registers, clock gates or macros), 0 module port nets with a new driver, 0 registers removed

The 404 cells settled by the history controller and were drawn to (1,925, 1,225) um. Both new clock gates
took ``clk_core_hist_regs_2_1_net``, at 2.33 ns against their leaves' 2.61 ns, 31 and 54 um from its
driver. 97 tap buffers carry the new loads on frozen nets, five buffers the gated clocks. The repair round
on the first round's own extraction added 10 buffers and 16 hold buffers and then found no setup or
hold miss; the antenna stage added five diodes with every other cell held.

``make eco-moved``::

    eco moved: 14794 frozen standard cells, 0 moved, 0 resized, 0 removed, 530 added
    eco moved: 0.00 % of the frozen standard cells changed (limit 3.0 %)

Flow figures at the final stage: setup +0.89 ns (core_clk) and +0.60 ns (vin_clk) at the slow corner,
hold +0.08 ns and +0.06 ns at the fast one.

``signoff run signoff/almere_dei_eco.toml -j 6 --record`` on its GDS (commit 78073f7)::

    PASS  frozen       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 6008 s
    figures: ... synth_cells=8892 ... cell_area_um2=3.0196e+05 power_mw=38.27 setup_slack_ns=0.27604 hold_slack_ns=0.059464 ...
    SIGNOFF PASS almere_dei_eco: 31 passed; not applicable: rebuilt, faults, record

Setup +0.276 ns at ``vout_p0[7]`` and +0.600 ns between registers, as on the chip; hold +0.175 ns (func
slow), +0.064 ns (func fast), +0.059 ns (shift fast). IR drop 0.20% and 0.18%. Coverage 100% of lines and
99.8% of branches; mutants 27 of 30, survivors 7, 19 and 21 as before (:doc:`13_mutants`).

The project's checks on its netlist and sign-off parasitics (``make eco-checks`` by its parts): flat
timing passes in both modes at both corners (func slow setup +0.276 ns, shift fast hold +0.059 ns); flat
core_clk insertion 2.921 ns at ``u_blender/out_last`` and skew 0.441 ns, within 0.6 ns, where the late
change of the first layout read 0.718 ns; the scan shift passes on the same eight chains; utilisation
47.9%. The four-state reset check on the patched RTL is the one of :doc:`15_late_change_eco` (the RTL is
unchanged).
