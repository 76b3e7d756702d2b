Assertions behind the mutant survivors
======================================

Seven mutant survivors stand on a reading of the design rather than on a run: chip survivors 7, 19 and 21
and partition survivors 24, 98 and 110 (:doc:`13_mutants`), and the late change's control survivor 95
(:doc:`23_release`). Each reading rests on an invariant of the RTL, which now has an assertion of its
own. The assertions are in ``eco/bench_invariants.patch``, which ``make eco-rtl`` applies after
``eco/late_change.patch``, so they are checked on every bench run of the late change. The frozen RTL,
bench and cases are unchanged.

Where the assertions sit
------------------------

The checks could not go into the bench. A ``bind`` of a checker onto ``vout_format`` in the bench file
fails sign-off's design check::

   fail bench/inside: 1 places where the bench reaches inside the design: .../tb/almere_dei_tb.sv:1389 bind vout_format

A hierarchical reference would fail the same way, and it would find nothing in the mutant runs either,
because these simulate one flattened netlist (``mutants/mutated.v``) in which no internal name is left.
The assertions are therefore immediate assertions in the RTL modules, written and guarded like the
RTL's own checks beside them. Yosys reads the RTL without them. The mutant check's model has the same
3,734 cells with and without the patch, the draw is unchanged, and the assertions are absent from the
mutant runs. In gate-level simulation the chip's modules come from the netlist and their assertions are
absent. The partition ``dei_edi`` is a macro there and runs from its RTL, so the assertions in
``line_store`` and ``edi_window`` also run on the netlists.

Only ``edi_window`` gains a register for its check. ``chroma_beyond`` marks the chroma taps that were
shifted in beyond the inner rows' reach. Nothing but the assertion reads it, and Yosys drops it, as the
equal cell counts show.

Survivor 95 and a new case
--------------------------

Mutant 95 loads ``pend_fld`` from ``fld_q`` on every cycle instead of at ``start_q``. The two differ only
if ``fld_q`` changes while a line pair is pending. ``vin_capture`` takes F from the SAV alone, so ``fld_q``
changes only with a line start, and the next line start comes T clocks after the last one. The Almere-DEI
interface requires T >= W + 152 (Video input, Lines and timing codes), while a pair starts
W/2 + 120 clocks after its line's pixel 0 (Video output, Pair timing), so the next line start always
comes after the pair start. The F bit at the pins does change before a pair start, in the EAV of the next
line, whenever W < 240. Every case at W = 48 has that at each field boundary, and the chip does not
decode F from the EAV. No legal input changes the field bit that the formatter holds while a pair is
pending, so no case was added and the invariant is asserted instead.

Invariants and assertions
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - survivor
     - argument rests on
     - assertion (module, message)
     - where it is checked
   * - chip 7
     - after every flush of the output FIFO the core's first pixel is a line start
     - ``vout_fifo``: a pixel offered while the writer runs and the line is not open is a line start
       ("vout_fifo offered a pixel ahead of the line start after a flush")
     - RTL runs
   * - chip 19
     - ``core_reset || vin_rd_stop`` adds to ``vout_wr_stop`` only in the first cycle of CORE_RESET, or
       for a cycle or two when the flush acknowledgements arrive apart
     - ``almere_dei``: the two holds never differ for three core cycles in a row ("core datapath held
       apart from vout_wr_stop for three cycles")
     - RTL runs
   * - chip 21
     - the entry that the core reads has been written, whatever the synchronised pointer shows
     - ``vin_fifo``: on every read, the write pointer itself is 1 to 16 entries ahead of the read pointer
       ("vin_fifo entry read before its write")
     - RTL runs
   * - partition 24
     - after every reset and flush the first entry is a line start
     - ``line_store``: an entry that is not a line start arrives only inside a line ("line-store entry
       outside a line")
     - RTL and gate runs
   * - partition 98
     - on pad entries the FIFO word under the read pointer belongs to the padded line
     - ``line_store``: every entry and pad entry after a line start carries that line's tail ("line-store
       entry or pad with the tail of another line")
     - RTL and gate runs
   * - partition 110
     - chroma taps beyond the line end lie outside every pixel's room
     - ``edi_window``: no chroma tap within a pixel's room was shifted in while ``inner_pad`` was set
       ("chroma tap beyond the line end within a pixel's room")
     - RTL and gate runs
   * - late change 95
     - the field bit the formatter holds does not change while a pair is pending
     - ``vout_format``: ``fld_q == pend_fld`` while ``pend`` is set and no line starts ("field bit changed
       while a line pair was pending")
     - RTL runs

Each assertion was seen to fail on a copy of the patched RTL that breaks its invariant, with one run and
Verilator's error limit raised so that every failure is counted:

.. list-table::
   :header-rows: 1

   * - assertion
     - copy
     - run
     - failures
   * - vout_format
     - ``vin_capture`` also takes F from the EAV
     - pictures
     - 2,816
   * - vout_fifo
     - ``wr_sol`` of the output FIFO tied to 0
     - workload
     - 5,279
   * - almere_dei
     - the output FIFO's stop request three core cycles after ``core_reset``
     - reset_core
     - 6
   * - vin_fifo
     - the read side counts four entries more than the synchronised pointer shows
     - workload
     - 2,867
   * - line_store, entry
     - a line start clears ``active``
     - workload
     - 5,310
   * - line_store, tail
     - ``vin_fifo`` gives zero data between entries
     - workload
     - 92
   * - edi_window
     - the right room held at CHROMA_REACH through the padding
     - workload
     - 480

The first copy shows the hazard of survivor 95 directly::

   [141472000] %Error: vout_format.sv:107: Assertion failed in almere_dei_tb.dut.u_vout_format: field bit changed while a line pair was pending

On the unmutated patched RTL all twelve runs pass, from zeros and from all ones, both by hand and in
sign-off's bench check.

The mutants by hand
-------------------

Each mutant was written by hand into its own copy of the patched sources, as ``mutants.csv`` describes
it, and the twelve runs were built with the bench's Verilator options and run from zeros
(``+verilator+seed+1``) and from all ones (``+verilator+rand+reset+1``), as sign-off's mutant runs do.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - mutant
     - change
     - result, 24 runs
   * - chip 7
     - ``wr_open`` of ``vout_fifo`` never cleared
     - all pass, not caught
   * - chip 19
     - ``u_core_dp_rst_sync.hold`` is ``vout_wr_stop`` alone
     - all pass, not caught
   * - chip 21
     - bit 1 of ``vin_fifo``'s synchronised write pointer held at 0
     - all fail on the existing assertion "vin_fifo read while empty"
   * - partition 24
     - ``active`` of ``line_store`` not reset
     - all pass, not caught
   * - partition 98
     - ``e_tail`` follows ``entry_tail`` on every cycle
     - all pass, not caught
   * - partition 110
     - inner-row reads through the whole padding
     - all fail on the existing assertion "line-store word read 10 cycles ago has not reached the outputs"
   * - late change 95
     - ``pend_fld`` loaded on every cycle
     - all pass, not caught

None of the new assertions fires on a mutant. They state the invariants that make the mutants harmless,
and no mutant breaks them. Mutants 21 and 110 break older assertions of the RTL, which read the mutated
signals. With the error limit raised, workload, reset_core and clock_stop still end in BENCH PASS under
both, and the new assertions stay silent, so nothing shows at the ports, as their readings say. Sign-off
counts 21 as a survivor because its mutant runs carry no assertion. The partition mutants 24, 98 and 110
belong to the partition's own draw, are not in the late change's, and were run here by hand only.

Sign-off
--------

``signoff run signoff/almere_dei_eco.toml --only design,bench,mutants,coverage --out build/so_bench -j 4``
on commit fe49a1a::

   PASS  mutants      2 of 2 items passed, 450 s
           note: survivor 7 (all): .../eco/src/rtl/vout_fifo.sv:100: u_vout_fifo.wr_run stuck at 1 in 'wr_open <= 1'b0;', in the logic of u_vout_fifo.wr_open
           note: survivor 19 (all): .../eco/src/rtl/almere_dei.sv:257: 'core_reset || vin_rd_stop' stuck at 0, in the logic of u_core_dp_rst_sync.hold
           note: survivor 21 (all): .../eco/src/rtl/synchronizer.sv:13: u_vin_fifo.u_wr_sync.q[3] stuck at 0 (Yosys's $aldff, pin Q, bit 3 of 7)

The draw is that of :doc:`23_release`, with the same numbers and places. Mutant 95 is now proved
equivalent and replaced by 112, which is caught. No run caught 95. Its proof (``proofs/spread95.log``)
ended with "Property proved" after 4.3 s, where the release's run stopped at the 21 s limit. The same
check on the late change without this patch (``--only design,mutants --out build/so_nopatch``) again
leaves 95 undecided at the limit. Yosys reads both versions into the same number of cells of each kind,
so the patch seems to change only the order in which the proof meets them, and the verdict can turn back
with any later edit.

.. list-table::
   :header-rows: 1

   * - late change
     - mutants, all modules (bar 26 of 30)
     - mutants, control logic (bar 14 of 20)
     - lines, branches
     - simulation of the twelve runs (limit 40 s)
   * - release 1.0 (:doc:`23_release`)
     - 27 (survivors 7, 19, 21)
     - 19 (survivor 95)
     - 100%, 99.78%
     - 14.7 s
   * - without this patch
     - 27 (survivors 7, 19, 21)
     - 19 (survivor 95)
     - not run
     - 12.8 s
   * - with this patch
     - 27 (survivors 7, 19, 21)
     - 20 (95 proved equivalent)
     - 100%, 99.78%
     - 15.3 s

The simulation time is the figure rtl_simulation_s of each report (12.8 s from ``--only design,bench``
on the late change alone) and depends on the machine's load. The coverage counts rise to 1,018 lines and
465 branches with the assertion blocks, and the branch missed is still ``motion_history.sv:191``.

Gate-level runs
---------------

``signoff run signoff/almere_dei_eco.toml --only gatesim --out build/so_gates -j 4`` ran on the netlists
of the release (``1_synth.v`` and ``6_final.odb`` of the late change, linked into ``build/`` from the
release build, since the patch changes no logic) with the patched bench and RTL::

   PASS  gatesim      24 of 24 items passed, 444 s

Both builds compile the ``line_store`` and ``edi_window`` assertions under the partition's RTL, and every
run passed from three seeds and from all ones on each netlist. The chip-level assertions have no instance
there and leave the netlist build alone.

Unchecked and failed
--------------------

No new test catches a survivor, and the readings of :doc:`13_mutants` and :doc:`23_release` stand, now
checked by assertion on every RTL run. Sign-off's mutant figures cannot count these assertions, because
its runs simulate the flattened netlist without them. The bench has its twelve runs, the limit, so a new
case would have to replace one.

The assertion for survivor 19 allows the holds to differ for two cycles, which the reading gives for a
vin_clk stopped inside the handshake. A copy that prints every such cycle found 19 over the twelve runs,
each a single cycle, clock_stop included, so the two-cycle allowance was not exercised. Survivor 21's
reading also names a vin_clk below 65.6 MHz and a pause inside a line, which no case has. The partition sides of 24 and 98
still need the partition bench, and ``tests/dei_edi_tb.sv`` has none of these assertions, since the
patch reaches only the late change's copy.
