Bench closure and mutants
=========================

The first bench runs against the RTL (commit c6fff1f) passed eight of ten runs. Both minimum-length reset
sweeps failed after a reset that landed between the first active sample of a field's line k = 0 and its output
pair::

   ERROR timing code: line n=38 clock 24 of 164 (input field 5 k=0): p0=10200 p1=10200, expected fffff 00000

The bench expected a pair for a line that began before the reset, which the specification does not promise,
so the bench was wrong there. Tightening it showed two RTL faults: after a video reset vout_format free-ran its
line counter from 0 and showed stale buffer rows as active, and a reset released just before a field's line
k = 0 let the core take that field while the output never made its k = 0 pair. vout_format now shows vertical
blanking until its first realignment, and vin_capture starts a field only after a whole blanking line since
reset. The rule is written once in the interface's Resets section (commit af9a95e).

Mutants were then run with ``signoff run signoff/almere_dei.toml --only mutants``. Survivors that a legal
input could reach got new tests: noise fields at CONSIST = 10, a frame_wrap case in which the output line counter
wraps before it realigns, a test-mode check, and a clock_stop run in which rst_n and CORE_RESET act while
vin_clk is stopped, so that the video domain's exact release edge (the eighth vin_clk edge) and the STATUS
read crossing are seen at the ports.

.. list-table::
   :header-rows: 1

   * - step
     - runs passing
     - mutants, all modules (bar 26 of 30)
     - mutants, control logic (bar 14 of 20)
   * - first bench
     - 8 of 10
     - not run
     - not run
   * - reset rule settled
     - 11 of 11
     - 25
     - 18
   * - clock_stop and the other new cases
     - 12 of 12
     - 27
     - 19

The survivors left are 7 (vout_fifo's wr_open never cleared: after every flush the core's first output is a
line start anyway), 19 (the core reset hold without vin_rd_stop, which moves the release by one core cycle only
when the two FIFOs' pointers differ), 21 (a stuck bit in vin_fifo's write-pointer synchroniser, hidden by the
read lag at 87.5 and 74.25 MHz; it shows with vin_clk at 20 ns or a pause inside an active line, neither of
which the specification allows) and 94 (the field bit cannot change between a line's start and its pair).
While probing 21, the design also failed pixel checks with vin_clk slowed to 40 ns, far outside the
specification's 74.25 MHz; that case is not tested.
