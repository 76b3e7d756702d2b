Project checks on both routed levels
====================================

After the partition passed its own sign-off (commit c0df907), the project's own checks ran on the final
netlists of both levels: the partition's ``6_final`` after its ECO and the chip's ``6_final`` of
:doc:`10_chip_route_signoff`. The partition's parasitics are those of its passing sign-off run. The chip
had no finished sign-off run, so its side is the chip flow's own extraction (``6_final.spef``), without
sign-off's capacitance scale. The chip's sign-off SPEF could not be joined: its names use the ``|``
divider, and the join then left 25,702 partition nets unannotated, which the scripts refused.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - core_clk insertion and skew, slow, func
     - ``make clock-insertion CHIP_SPEF_SLOW=build/almere_dei/6_final.spef ...``
     - insertion 2.967 ns (limit 3.5), skew over 6,751 flops 0.356 ns (limit 0.6): PASS
   * - flat timing, func slow
     - ``make flat-timing`` (same SPEF)
     - setup +0.150 ns, hold +0.081 ns: PASS
   * - flat timing, func fast
     -
     - hold -0.022 ns on 4 endpoints (the video outputs, as at the chip's sign-off): FAIL
   * - flat timing, shift slow / fast
     -
     - slow PASS; fast hold -0.132 ns on 6 endpoints: FAIL
   * - scan shift, eight chains
     - ``make scan-shift``
     - 956 to 967 flops a chain (1.1%), every bit through: PASS
   * - four-state reset
     - ``make reset-x``
     - no output unknown after reset: PASS
   * - flat utilisation
     - ``scripts/utilisation.tcl`` on both ``6_final.odb``
     - 51.1% (target 48%): FAIL

Every path across the partition's edge meets setup and hold in both modes and at both corners. The
closest is +0.058 ns of hold at fast, out of ``u_interp/out_corig[1]``. Chip flops arrive at 2.62 to
2.97 ns and the partition's at 2.61 to 2.96 ns, so the chip's tree balanced to the latency the partition
reported. The SRAMs of the history lead the flops by 0.9 ns and two line stores by 0.7 ns.

``make utilisation`` on the final databases started rebuilding the chip, because the chip's rules depend
on the partition's views, which had been rewritten. The run was stopped in the chip's floorplan stage,
and the script was run directly.
