Coverage at RTL freeze
======================

Line and branch coverage was measured with ``signoff run signoff/almere_dei.toml --only coverage`` on three
threads, first at commit 5337e06 with the bench as it stood. The twelve runs together already reach every
counted line and branch of the chip RTL, the partition included, so no run, case or exclusion was needed for
the 90% bars::

   pass lines: 100 % (at least 90), 991 of 991 covered
   pass branches: 100 % (at least 90), 443 of 443 covered
   note: 5 points in constant functions, or in code that constants switch off, are not counted

The open item for chip coverage was removed, and the CI bench rule now runs coverage after lock, design, bench
and mutants. The workload run alone reaches 98.6% of lines and 97.3% of branches. The points it misses are the
flush paths of the line store, the window, the partition's read-latency tracker and the history controller, a
field that misses a line, the history blocks past the line end (1,920 pixels fill every history word), the
CONTROL write and the unused addresses of the register file, and test mode in the reset synchronisers and the
SPI slave. The other eleven runs reach all of them.

Signoff leaves out five points as function code (three at the partition). Their raw counters read zero in
every run, and they lie in the blender's clip function and the line store's word unpacking. Both run on every
pixel, and the extreme field of the pictures case compares more than 20 interpolated pixels at each clip
limit, 4 and 1019.

Partition
---------

The partition's own configuration tests ``dei_edi`` inside the chip bench, as ``dut.u_edi``. At 5337e06 that
bench did not build, so the partition's bench, coverage and mutant checks had never run::

   error run: the bench does not build: %Error-MODMISSING: rtl/sram_2p_1024x32.sv:15:3: Cannot find file
   containing module: 'RM_IHPSG13_2P_1024x32_c2_bm_bist'

The partition's configuration names only its own SRAM, so the chip's history and output buffer SRAMs and the
pad cells had no model there. The partition's design file now lists the kit's Verilog models of those cells
ahead of the chip RTL, and its bench takes all twelve runs instead of the workload alone (commit 383d783).
With the workload alone the partition reached 99.1% of lines and 98.1% of branches and its mutant check caught
24 of 30.

With all twelve runs the partition's draw caught 25 of 30, one short of its bar. Survivor 0 inverts bit 0 of
CONSIST in the comparator for a step of five between directions, which matters only at CONSIST 4 or 5. The
bench had a single noise field at CONSIST 5, with MOTION 7, and no run showed the change. The pictures case
now ends with a sweep of CONSIST from 1 to 14, one noise field each at MOTION 0, so that lp is 15 almost
everywhere and the chip sends the directional pixel. The generator keeps a field only when the model's output
for it differs from the same field one threshold lower, and it draws up to four fields for each value. With
mutant 0 switched on, the new pictures run fails at CONSIST 4 and 5::

   [2950304000] ERROR pixels: field 21 (F=1) k=3 interpolated line, row 4, x=44: got 741be 78d8e, expected 4455d 1bd8e
   BENCH FAIL 4 check errors, 0 coverage errors

The pictures run grew from 1.9 s to 4.0 s, and the partition's simulation time over the twelve runs from 11.9
s to 16.0 s, within the 40 s that the bench allows.

Results
-------

Figures before are from 5337e06, after from 207692d. At 207692d the CI bench rule took 8 min 37 s with
coverage and 7 min 31 s without it (lock, design, bench and mutants only). Both times were taken with the
command pinned to three cores on a machine shared with other jobs, so CI, which has the whole machine, should
be faster.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - chip lines
     - 100% (991 of 991)
     - 100% (991 of 991)
   * - chip branches
     - 100% (443 of 443)
     - 100% (443 of 443)
   * - chip mutants, all modules (bar 26 of 30)
     - 27
     - 27
   * - chip mutants, control logic (bar 14 of 20)
     - 20
     - 20
   * - partition bench runs passing
     - does not build
     - 12 of 12
   * - partition lines
     - not run
     - 100% (331 of 331)
   * - partition branches
     - not run
     - 100% (159 of 159)
   * - partition mutants, all modules (bar 26 of 30)
     - not run
     - 26
   * - partition mutants, control logic (bar 14 of 20)
     - not run
     - 18

No exclusion was written, because every counted point is reached and an exclusion must match something. An
exclusion that matched nothing was tried once on a copy of the configuration, and the coverage check failed on
it (``this exclusion matches 0 points``). Signoff reported no toggle item at either level.

The chip's survivors are the three described in the run record Bench closure and mutants (7, 19 and 21). The
partition keeps six. Survivors 29 and 110 change where the line store's padding count ends and where it stops
the inner reads, 24 drops the reset of the line store's active flag, 21 and 98 concern the line store's
first-line and tail flags, and 12 holds a tail bit of the interpolator's output at 0. No run from the pins
showed any of them, and they were not analysed further. Toggle coverage, gate-level coverage and coverage at
other clock periods were not run.
