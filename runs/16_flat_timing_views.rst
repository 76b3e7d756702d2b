Flat timing on the cell views that sign-off uses
================================================

Flat timing (``make flat-timing``) had read -0.050 ns setup at ``OB0 A_ADDR[5]`` and -0.001 ns hold at
``pa_q[7]`` at func slow, on two paths inside the chip where the chip's own sign-off reads +0.081 and
+0.045 ns. We compared both paths stage by stage against sign-off's reports of the same paths. Wire
delays, loads from the SPEF, derates, case analysis, clock propagation and reconvergence pessimism all
agreed. Only the pin loads differed, by about 1 fF a stage, later on late stages and earlier on early ones.

The cause was the standard-cell Liberty. ``scripts/flat_load.tcl`` read the kit's own copy (revision
0.1.4), while both levels were built and signed off on the flow platform's copy (revision 0.1.3). The
later revision gives each input pin a range of capacitance where the earlier one gives a single value, for
example 14.95 to 17.28 fF on ``sg13g2_buf_16`` pin A against 16.24 fF. On the setup path that moved the
launch clock 38 ps later, the data 106 ps later and the capture clock 29 ps earlier, against 42 ps more
reconvergence credit.

.. list-table:: Setup path ``u_vout_fifo/rd_ptr[1]`` to ``OB0 A_ADDR[5]``, func slow (ns)
   :header-rows: 1

   * - segment
     - chip sign-off
     - flat, kit cells
     - flat, platform cells
   * - launch clock to ``rd_ptr[1]/CLK``
     - 4.5731
     - 4.6114
     - 4.5731
   * - data to ``A_ADDR[5]``
     - 12.7219
     - 12.8282
     - 12.7219
   * - capture clock to ``A_CLK``
     - 3.6146
     - 3.5859
     - 3.6146
   * - reconvergence pessimism
     - 0.2617
     - 0.3041
     - 0.2617
   * - slack
     - +0.0811
     - -0.0499
     - +0.0811

The flat script now reads the platform's standard-cell views; pads and SRAMs come from the kit, as in
sign-off. On the chip sign-off's extraction of this session (run of commit 12a2f45) and the partition's
sign-off extraction:

.. list-table:: ``make flat-timing`` worst slack (ns)
   :header-rows: 1

   * - mode and corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func slow
     - -0.050
     - +0.081
     - -0.001
     - +0.045
   * - func fast
     - +2.291
     - +2.295
     - +0.022
     - +0.065
   * - shift slow
     - +0.653
     - +0.713
     - +0.077
     - +0.142
   * - shift fast
     - +7.331
     - +7.361
     - +0.051
     - +0.065

Every setup figure and the slow hold figures now equal the chip sign-off's. Fast hold reads 0.065 ns flat
against the chip's 0.069 ns (func), because the flat worst lies inside the partition
(``u_edi/u_line_store/u_ls0/u_macro/A_DIN[11]``), where the partition's own sign-off also reads 0.065 ns.
``make clock-insertion`` moved from 3.049 to 3.021 ns insertion and from 0.474 to 0.472 ns skew.

Note that the chip's margin on this setup path rests on the platform's views. Timed on the kit's later
revision it misses by 50 ps, and the hold path by 1 ps.
