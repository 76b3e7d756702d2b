Hand-off parasitics at each corner
==================================

The hand-off views of the chip and the partition (``make handoff``, ``make handoff-eco``) carry a SPEF and
a timing model for each corner. Until this run both came from the flow's single extraction of each level.
The chip's ``almere_dei_slow.spef`` and ``almere_dei_fast.spef`` were two copies of ``6_final.spef``, the
partition had one ``dei_edi.spef``, and every corner's model was timed on that unscaled extraction.

Sign-off extracts differently. Its parasitics folder at each level holds the script it ran: the database,
the technology LEF's cut resistances set on it (22 ohm on ``Cont``, 20 on ``Via1`` to ``Via4``, 4 and 2.2
on the top vias), ``define_process_corner -ext_model_index 0``, and OpenRCX with the kit's
``IHP_rcx_patterns.rules``. The kit's rules hold one process corner, so sign-off writes that extraction
under each corner with the capacitance unit scaled: ``*C_UNIT 1.12 PF`` in ``slow_1p08V_125C.spef``
(max RC), ``0.88 PF`` in ``fast_1p32V_m40C.spef`` (min RC) and ``1 PF`` in ``typ_1p20V_25C.spef``. This is
done at the partition as well as at the chip, so the partition's hand-off had the same fault.

Fix
---

``flow/handoff/extract.tcl`` extracts one level at one corner in a session of its own, the same way as
sign-off, and writes the SPEF with that corner's unit. ``mk/handoff.mk`` runs it before each corner's
model, which then reads its own SPEF: slow and fast at the chip, slow, typical and fast at the partition.
The partition's constraints read the slow and fast SPEF onto their own corners. The flow's
``6_final.spef`` is no longer an input, so a hand-off needs only each level's ``6_final.odb``, ``.gds`` and
``.v``, and stops when one is missing::

    handoff: /tmp/hx/empty/6_final.odb is missing or empty
    make: *** [mk/handoff.mk:28: handoff-eco] Error 1

The database holds ``setRC.tcl``'s via estimates (``Via1`` 2 ohm), which is why the LEF's values are set
back. OpenRCX with these options ignores them, and an extraction of the chip without that step gave the
same SPEF. The step stops if a cut layer has no resistance in the LEF, and the scaling stops if the SPEF
has no ``*C_UNIT 1 PF`` line. Both were seen to fail on a LEF stripped of its resistances and on a SPEF
whose unit was ``1 FF``.

``make handoff-compare`` (``scripts/handoff_compare.py``) compares each hand-off SPEF with sign-off's
parasitics of its level and corner, after reading the escaped slashes in net names as plain ones (sign-off
renames them in its copy of the database). It then times each chip model on a board netlist with the
chip's functional SDC, leaving out the lines that name inner pins. Each port's worst slack is printed
beside sign-off's worst for the same port and clock pair, from ``timing/func/CORNER/sta.tsv``.

Run
---

Run on the release 1.0 build of commit f7c3c0b, with the code of commit 4d8b262. The build folder held
only links to the three levels' ``6_final.odb``, ``.gds`` and ``.v`` and to that build's sign-off folders.
``make handoff`` took 3 min 57 s and ``make handoff-eco`` 4 min 34 s (it repeats the partition), with
``HANDOFF_THREADS=4``. From the chip's slow extraction::

    cut resistances: Cont 22.0 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2
    [INFO RCX-0045] Extract 15210 nets, 89957 rsegs, 89957 caps, 116269 ccs
    SPEF slow: build/handoff/almere_dei/almere_dei_slow.spef, C_UNIT 1.12 PF

and from ``make handoff-compare``::

    SPEF dei_edi slow: 1369324 lines, 0 differ from sign-off's slow_1p08V_125C.spef
    SPEF dei_edi typ: 1369324 lines, 0 differ from sign-off's typ_1p20V_25C.spef
    SPEF dei_edi fast: 1369324 lines, 0 differ from sign-off's fast_1p32V_m40C.spef
    SPEF almere_dei slow: 760041 lines, 0 differ from sign-off's slow_1p08V_125C.spef
    SPEF almere_dei fast: 760041 lines, 0 differ from sign-off's fast_1p32V_m40C.spef
    SPEF almere_dei_eco slow: 787307 lines, 0 differ from sign-off's slow_1p08V_125C.spef
    SPEF almere_dei_eco fast: 787307 lines, 0 differ from sign-off's fast_1p32V_m40C.spef

The same script on the release build's earlier hand-off views failed with exit code 1, as it should::

    SPEF almere_dei slow: 760041 lines, 1 differ from sign-off's slow_1p08V_125C.spef
      first at line 10: '*C_UNIT 1 PF' against '*C_UNIT 1.12 PF'
    handoff-compare: 2 SPEF differ from sign-off's

The earlier partition SPEF equals sign-off's typical one, and differs from the slow one in that line
alone. A second run of both targets gave the same comparison, figure for figure.

Results
-------

The typical partition model is unchanged. The largest change of any arc value between the earlier and
the new models is listed below (ns).

.. list-table::
   :header-rows: 1

   * - model
     - slow
     - fast
   * - partition
     - 0.179 (``rst_n`` setup), 0.174 (clock to ``scan_out[0]``), 0.071 (clock latency)
     - 0.076 (clock to ``scan_out[0]``), 0.069 (``rst_n`` setup)
   * - chip
     - 0.200 (clock to ``vout_p0[7]``), 0.183 (``rst_n`` setup), 0.098 (clock latency)
     - 0.107 (clock to ``vout_p0[7]``), 0.072 (``rst_n`` setup)

Worst slack at the chip's ports, model against sign-off, func mode (ns). On these rows the late change's
models gave the same figures within 5 ps.

.. list-table::
   :header-rows: 1

   * - corner, check
     - ports
     - sign-off
     - model before
     - model after
   * - slow, setup
     - ``pa_d`` (``vin_clk``)
     - +4.203
     - +4.664
     - +4.668
   * - slow, setup
     - ``pb_d`` (``vin_clk``)
     - +5.064
     - +5.406
     - +5.480
   * - slow, setup
     - ``spi_mosi`` (``spi_sclk``)
     - +4.743
     - +4.916
     - +4.939
   * - slow, setup
     - ``spi_miso`` (``spi_sclk``)
     - +24.787
     - +24.876
     - +24.787
   * - slow, setup
     - ``vout_p0`` (``vin_clk`` to ``vout_clk``)
     - +0.265
     - -5.816
     - -6.025
   * - fast, hold
     - ``pa_d``
     - +0.912
     - +1.028
     - +1.066
   * - fast, hold
     - ``pb_d``
     - +0.863
     - +0.973
     - +1.018
   * - fast, hold
     - ``spi_mosi``
     - +39.105
     - +39.152
     - +39.162
   * - fast, hold
     - ``spi_miso``
     - +43.697
     - +43.747
     - +43.713
   * - fast, setup
     - ``spi_miso``
     - +30.079
     - +30.039
     - +30.079

The clock-to-output arcs now give sign-off's slack. ``spi_miso`` reads it to 1 ps at both corners
for setup, and within 29 ps for hold, where it was 89 ps optimistic at slow and 40 ps pessimistic at fast.

At the inputs the models stay optimistic by 0.06 to 0.47 ns, and the extraction did not cause it.
``write_timing_model`` leaves the 5% derates out of its setup and hold arcs, while the board's derates
reach only the delay arcs. A flat session of the chip with the derates set to 1 and the hand-off SPEF gave
the models' figures to 0.1 ps at both corners (``pb_d`` setup +5.4796 at slow, hold +1.0183 at fast). With
the derates, the same session gave sign-off's figures.

Three groups have no counterpart in the models. ``vout_p0`` and ``vout_p1`` are timed against the
forwarded ``vout_clk``, and the model has no arc from ``vin_clk`` to that port. Sign-off counts 6.586 ns
of source latency on ``vout_clk`` at slow, which the model lacks, and the model reads 6.29 ns less slack. The multicycle path from
``spi_cs_n`` and the ``-ignore_clock_latency`` bound on ``rst_n`` name inner pins or change how latency
is counted, so neither can be held in Liberty arcs. ``handoff-compare`` prints these rows too, and leaves
out sign-off's paths to inner pins named by an exception (the scan links' bound to ``*/SCD`` among them,
which gave ``pa_d`` +1.862 ns).

The chip was also timed flat once with the new partition models in place of the earlier ones, on the
hand-off SPEF, in func and shift at both corners. The worst slack of every path group stayed the same to
10 ps. The worst hold through the partition, into ``u_motion_detect`` at fast, fell from +0.24 to +0.20 ns.

Not checked
-----------

* The chip's sign-off reads ``build/dei_edi/dei_edi_CORNER.lib`` from ``flow/dei_edi/abstract.tcl``. That
  file times every corner on the unscaled ``6_final.spef`` too, so the partition's arcs in the chip's
  sign-off carry the error in the table above. The flow was not changed here.
* The partition's models were not compared with sign-off's slack, because no board context was built
  for them. Only their SPEF and arc changes are recorded.
* The failure of ``make`` on an extraction that stops part way was not provoked. Only the two checks
  in ``flow/handoff/parasitics.tcl`` were run on bad input.
* No tool outside this project read the new views.
