The flow's extraction against sign-off's
========================================

The chip's closure took six ECO rounds on the routed database, each against parasitics, and several of
them mended paths that the round before had left passing on the flow's own figures. The same frozen
database (``build/almere_dei/6_final.odb``, the one that signed off at 0d74b22) was timed twice in one
script, ``scripts/extraction_correlation.tcl``: once with the flow's extraction (``final.tcl``'s
``6_final.spef`` for both corners), once with sign-off's ``parasitics/slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef``. Both sessions read the same views, constraints and 5% derates, and time the
worst eight endpoints of each group in func and shift at both corners.

Cause
-----

Both extractions run OpenRCX with the same rules file and the same cut resistances (the technology LEF's
22 ohm a contact, 20 a via, 4 and 2.2 on the top vias), and their nets match value for value. Sign-off
writes that one extraction under each corner with the capacitance unit scaled: ``*C_UNIT 1.12 PF`` at the
slow corner (max RC) and ``*C_UNIT 0.88 PF`` at the fast one (min RC). The flow read its SPEF unscaled at
both corners, so at the slow corner every wire was 12% lighter than sign-off's, and at the fast one 12%
heavier.

Figures
-------

Slack in ns on the same database; "scaled" is the flow's own SPEF with sign-off's two units
(``flow/almere_dei/spef_corners.tcl``).

.. list-table::
   :header-rows: 1

   * - scene
     - endpoint
     - flow, unscaled
     - flow, scaled
     - sign-off's SPEF
   * - func slow, setup
     - ``u_vout_buffer/u_ob0/u_macro/A_ADDR[5]``
     - +0.671
     - +0.081
     - +0.081
   * - func slow, setup
     - ``u_vout_buffer/x_cnt[10]``
     - +1.015
     - +0.556
     - +0.556
   * - func slow, setup
     - ``u_vout_format/v_q``
     - +0.366
     - +0.179
     - +0.179
   * - shift slow, recovery
     - ``u_vout_format/lout[0]``
     - +1.380
     - +0.715
     - +0.715
   * - func fast, hold
     - ``u_vin_fifo/mem[431]``
     - +0.115
     - +0.105
     - +0.105
   * - func slow, hold
     - ``u_vin_capture/pa_q[7]``
     - +0.099
     - +0.045
     - +0.045
   * - shift fast, hold
     - ``u_vout_fifo/mem[6]``
     - +0.098
     - +0.097
     - +0.097

Over all 152 endpoints timed, the unscaled extraction read up to 0.666 ns more setup slack than sign-off's
at the slow corner (long nets to the output buffer SRAMs and the reset tree), and hold up to 0.13 ns
apart; the scaled copies read exactly sign-off's slack on every one (largest difference 0.0000 ns).

Fix
---

``flow/almere_dei/extract.tcl`` and ``final.tcl`` now write ``STAGE_slow.spef`` and ``STAGE_fast.spef``
beside each extraction, with sign-off's units, and every ECO session, the video-output window and the late
change read those. ``write_corner_spefs`` stops with an error when a SPEF has no ``*C_UNIT 1 PF`` line to
scale; it was run once on such a file to see it fail.

Not done: the estimates before routing (``setRC.tcl``'s layer values, used from placement to global route)
were not correlated with sign-off; the ECO stage on the routed database is where the flow now meets
sign-off's figures.
