Partition bench, the kit's cell views and the stricter antenna deck on the 3,490 um layout
==========================================================================================

Partition bench
---------------

Partition survivor 12 of :doc:`13_mutants` holds ``out_tail[0]`` at 0. The chip reads ``out_tail`` only
as ``== 2``, so a tail line k = Hf, which the partition marks 1, reads 0 at the chip and nothing changes
at its pins. We wrote a bench of ``dei_edi`` on its own (``tests/dei_edi_tb.sv``), listed as an
``[[extra_bench]]`` in ``signoff/dei_edi.toml``, from the partition ports of the Almere-DEI interface.

Its stimulus is what the chip can send: groups of three entries at the video rate behind a two to four
cycle synchroniser, a stopped-clock stall of 5 to 60 cycles on about 2% of groups, lines of 24 to 96
pixels with 152 to 330 blanking clocks, 20 or 21 blanking lines a field, no luma code 3FF, and on idle
cycles the FIFO entry that the chip's read register would show. Each of its three runs sends 12 fields of
both parities, with one field at W = 1,920 and one at Hf = 540, a field cut after its first tail line, an
``in_flush`` and a ``rst_n`` pulse inside a line. Every output pixel is checked for order and framing,
``out_line``, ``out_tail`` and ``out_fld``, the documented lower bound on when it may leave, port B's
luma, the original pixel of line k-2, and the directional luma and chroma and vertical average, which the
bench computes from the specification's pixel function. Outputs while ``out_valid`` is low, the exact
latency and the values of an abandoned line are not defined by the interface and are not checked.

On a copy of ``rtl/edi`` with ``out_tail`` written as ``{centre_tail[1], 1'b0}`` all three runs fail::

   BENCH FAIL field 0 line 4 (tail 1, F 0, W 48) x 0: out_tail 0, expected 1

``signoff run signoff/dei_edi.toml --only lock,design,bench,coverage,mutants -j 4``, on the bench and
configuration that commit b7b3da0 holds:

.. list-table::
   :header-rows: 1

   * - partition
     - mutants, all modules (bar 26 of 30)
     - mutants, control logic (bar 14 of 20)
   * - chip bench only
     - 28 (survivors 12, 24)
     - 18 (survivors 98, 110)
   * - with the partition bench
     - 29 (survivor 24)
     - 18 (survivors 98, 110)

Survivor 12 falls to the run with T = 1. Survivors 24, 98 and 110 need input that the chip never sends
(:doc:`13_mutants`), and they stay. The bench's three runs take about 6 s inside sign-off, so all runs
together stay near 20 s against the 40 s limit.

Sign-off's gatesim check runs only the configuration's own bench, not an extra one. The partition bench
was built by hand on the same netlists and cell models (``build/dei_edi/1_synth.v`` and the final netlist)
and passed all three runs from four starts (three seeds and all ones) on each, 24 of 24. That run is not
repeated by ``make signoff``.

The kit's standard-cell Liberty
-------------------------------

Both levels are built and signed off on the flow platform's standard-cell Liberty (revision 0.1.3). The
kit's own copy (revision 0.1.4) gives input pins a range of capacitance, which read 50 ps short on the first
layout (:doc:`16_flat_timing_views`). ``FLAT_CELLS=kit make flat-timing`` reads it on the 3,490 um layout
(netlists of commit 3951945, sign-off parasitics of the runs at 78073f7):

.. list-table:: flat worst slack (ns)
   :header-rows: 1

   * - mode and corner
     - setup, platform cells
     - setup, kit cells
     - hold, platform cells
     - hold, kit cells
   * - func slow
     - +0.276
     - +0.210
     - +0.175
     - +0.136
   * - func fast
     - +2.600
     - +2.589
     - +0.064
     - +0.040
   * - shift slow
     - +1.954
     - +1.881
     - +0.184
     - +0.157
   * - shift fast
     - +7.886
     - +7.849
     - +0.054
     - -0.019

Timed on the later revision, two hold endpoints miss in scan shift at the fast corner::

   u_vout_format/v_q$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    2.03    2.01   -0.02 (VIOLATED)
   u_vout_format/kind_q[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    2.01    2.00   -0.01 (VIOLATED)

On the platform's views the same ``v_q`` endpoint reads +0.05 ns. Functional timing keeps a margin on
both revisions. The design is not changed for this, since sign-off times the platform's views; it is
listed as a weakness. ``FLAT_CELLS=bogus`` stops the script with ``FLAT ERROR FLAT_CELLS is platform or
kit, not bogus`` at every mode and corner.

Stricter antenna deck
---------------------

The kit's antenna deck in its stricter form (``make strict-antenna``, ``scripts/strict_antenna.sh``) ran
on the 3,490 um chip's GDS of commit 78073f7 for 197 minutes on one thread and then could not save its
report::

   ERROR: RuntimeError: Unable to open file: /var/cache/almere/build/almere_dei//build/strict_antenna/antenna.lyrdb (errno=2) in ReportDatabase::save in Executable::cleanup

The deck joins a relative report path to the GDS's folder. The summary script then stopped the target on
the missing report (``STRICT_ANTENNA ERROR report not read``), so no figure came out of that run. The
script now passes whole paths (c044b5d). A new run on the GDS of the clean ``make signoff``
(:doc:`21_clean_make_signoff`) was started but had not finished when this record was written, so the
stricter deck is unchecked on the 3,490 um layout. Its last result is that of the first layout
(:doc:`17_strict_antenna`): 30 gates at ratios from 200 to 219 against the limit of 200, none with a diode.

The summary script was seen to fail on bad input: on the first layout's report with ``--allow 210`` it
marks five rules OVER and exits 1, and on a density report with a GFil.g marker it fails on a rule other
than Ant.b.
