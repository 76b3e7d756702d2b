Mutant survivors after the ECO rounds
=====================================

The mutant checks at commit fd64227 left three survivors at the chip, 7, 19 and 21 (27 of 30, and 20 of 20
in control logic), and six at the partition: 12, 21, 24 and 29 of the draw over all modules and 98 and 110
of control logic (26 of 30 and 18 of 20). Each survivor was switched on alone in a copy of the sign-off's
mutant netlist and run through all twelve runs. Two of them change what the chip sends for a legal input,
and both now have a test. The other seven change nothing at the ports under the interface's clocks, line
timing and reset lengths, and they stay survivors with the reasons given below.

Both levels were then run with ``signoff run signoff/NAME.toml --only lock,design,bench,mutants -j 4``,
with the reports written beside the sign-off folders rather than into them. The draw did not change.

Held output buffer (partition mutant 21)
----------------------------------------

Mutant 21 holds ``stage_first[1]`` of the line store at 0. On line k = 0 the outer upper row then comes
from the read register of a line-store SRAM, which still holds a word of the previous field, instead of
from the live pixel. The pair of line k = 0 falls on output lines 37 to 39, which are vertical blanking,
and its history line is negative, so the bench never saw it.

The interface does say where that pair can show. While the core datapath alone is in reset, the active
clocks repeat what the output buffer last held, until the first field that the core takes (Almere-DEI
interface, Output after a reset). The bench did not check those clocks. A soft reset event now has the
option HELD_PAIR (4), with which the bench takes the pair of the live line before the landing line as the
buffer's content and compares every active clock with it until the next taken field. The option on a
write that lands outside a field's lines k >= 1 is a bench error, and a run that asks for it and compares
nothing fails.

reset_core ends with such a reset. The write lands on clock 150 of line k = 1 of a bottom field, in the
horizontal blanking, when line k = 0's pair is in the buffer and line k = 1's entries have not started.
Every line of that field is the same luma ramp, with noise chroma. On line k = 0 all four window rows are
line 0, so every direction passes the range test and d = 0 wins only because its cost is 0. The mutant's
stale outer row moves the choice, and the chroma of the interpolated line shows it on every active row of
the field::

   [993110000] ERROR held: line n=41 x=8: got 3660e 37e21, expected 364f6 37c9e from field 7 k=0 interpolated line
   CHECK held: 288 active clocks after 1 core resets showed the last buffered pair, 60 errors: FAIL

A sweep of the landing clock on the unmutated RTL showed the held pair for every landing from clock 40 to
310 of the 328-clock line and failed at 10 and 320, so 150 leaves more than 100 clocks on either side.

Pixels after the line end (partition mutant 29)
-----------------------------------------------

Mutant 29 holds the end compare of the pad counter at 0, so the counter runs on from 23 to 31 and wraps.
Each line then sends eight more pixels (x = W to W+7) after the one marked ``out_eol``. At W = 48 and
W = 1,920 none of them shows. The output buffer writes them to addresses that are never read, and in the
history the eighth closes a block beyond the line: block 6 of bank 0 at W = 48, which the next line's end
clears before the word is written, and block 0 of bank 1 at W = 1,920, which the load of the next line's
word 1 into that bank overwrites.

When a line ends in bank 0 beyond its first word, the stray block lands in the bank that already holds the
next line's word 0, and that line reads a wrong Hold on eight pixels. video_after_core now runs at
W = 312 (T = 592), whose lines end 56 pixels into history word 2. The stray pixels close block 7, and the
second field shows it at x = 56 to 63::

   [426477000] ERROR pixels: field 1 (F=1) k=1 interpolated line, row 0, x=56: got 426c4 40ec4, expected 42ac4 40ec4

The case keeps its own checks, and the generator's history assertion still holds at that width.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all modules (bar 26 of 30)
     - mutants, control logic (bar 14 of 20)
     - simulation of the twelve runs (limit 40 s)
   * - chip, before
     - 27
     - 20
     - 13.5 s
   * - chip, after
     - 27
     - 20
     - 13.8 s
   * - partition, before
     - 26
     - 18
     - 13.5 s
   * - partition, after
     - 28
     - 18
     - 9.1 s

The simulation time is the figure rtl_simulation_s of each report and depends on the machine's load. Run by
run on an idle machine, the twelve runs took 14.7 s of wall time together, and video_after_core took 1.1 s
instead of 0.85 s at W = 48.

Survivors left
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - why no port shows it
   * - chip 7
     - ``wr_open`` of ``vout_fifo`` is never cleared, so after a flush the core side takes pixels without
       waiting for a line start
     - Every flush of the output FIFO comes with a reset of the core datapath, or with VIDEO_RESET, which
       also flushes the partition through ``in_flush``. A soft reset lasts at least 24 SCLK periods, so the
       core has drained long before the writer runs again, and its first pixel after that is a line start.
   * - chip 19
     - the core datapath's reset is held by ``vout_wr_stop`` alone, without ``core_reset`` and
       ``vin_rd_stop``
     - ``vout_wr_stop`` rises one core cycle after ``core_reset``, and in that cycle the input FIFO starts
       no group and the output FIFO takes nothing. The release moves only when the two FIFOs'
       acknowledgements arrive on different cycles, which needs vin_clk stopped inside the handshake, and
       then by one or two core cycles. STATUS is read within 4 core cycles, and a field is taken either way
       within 20 vin_clk cycles of the release, so no check can tell the two.
   * - chip 21
     - bit 1 of ``vin_fifo``'s synchronised write pointer stuck at 0
     - For pointers 4 and 5 (modulo 8) the core sees 3 and 1 more entries than are written. A line has W
       entries, a multiple of 24, so no line ends on such a pointer. Inside a line the core reads entry n+2
       more than four core cycles (45.7 ns) after pointer n was written, and vin_clk writes that entry
       three cycles (40.4 ns) after it. It shows with vin_clk below 65.6 MHz or a pause inside a
       line. A VIDEO_RESET or a stopped vin_clk can end writing inside a line, but that line is then
       abandoned and the extra entries reach no output.
   * - partition 12
     - ``out_tail[0]`` held at 0
     - The chip uses ``out_tail`` only as ``out_tail == 2``, which the mutant leaves as it was. A bench of
       the partition on its own would see it.
   * - partition 24
     - ``active`` of the line store has no reset
     - After every reset and flush the first entry is a line start, because the input FIFO drops entries up
       to the next field's line k = 0, and a line start sets ``active``.
   * - partition 98
     - ``e_tail`` follows ``entry_tail`` on every cycle, not only at a line start
     - It differs only on pad entries, where ``entry_tail`` is the tail field of the FIFO word under the
       read pointer. That word was written 16 entries earlier in the same line, because a line has at
       least 24 entries and the next line starts at least 152 vin_clk cycles after the last one.
   * - partition 110
     - the inner-row reads go on through the padding beyond INNER_LAG
     - The data is never used. The inner luma rows take their own last tap on those shifts, and the chroma
       taps lie beyond the line end, where the chroma room keeps the offset at 0. At the next line the
       inner rows are refilled before any pixel leaves.

Unchecked and failed
--------------------

While the widths for mutant 29 were probed, a legal width failed on the unmutated RTL. At W = 264, 648 and
1,032 (W = 8 modulo 128) the history controller's assertion fires in the first field::

   %Error: motion_history.sv:341: Assertion failed in almere_dei_tb.dut.u_history: history word done while the sequence is busy

The line's last history word then holds a single block. Its eight pixels leave during the padding, one a
core cycle, and close the word eight cycles after the word before, while the access sequence takes nine.
With assertions switched off, four fields at Hf = 4 matched the model on every pixel at all three widths, so
the sequence that is cut short seems to lose only its reads of a word beyond the line. W = 144 (16 modulo
128) passes. No run of the bench has such a width, so the bench still passes, and the case is open until the
history controller or the allowed widths are changed.

Gate-level simulation and coverage were not run with the new bench. Survivor 12 and the partition-port
sides of 24 and 98 need a bench of ``dei_edi`` alone, as an extra bench of the partition's configuration,
which does not exist yet. The specification's implementation status still gives the earlier mutant figures.
