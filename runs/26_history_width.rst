History controller at line widths of 8 modulo 128
=================================================

At W = 264, 648, 1,032, 1,416 and 1,800 (every allowed width of 8 modulo 128) the history controller's
assertion "history word done while the sequence is busy" stopped the bench of release 1.0 in the first
history line (:doc:`13_mutants`). We traced the access sequence, found that no access is lost, late or
misdirected at any allowed width, and corrected the assertion in the late change's patch. The hardware
is unchanged: assertions do not reach synthesis, and the patched netlist's synthesis is the same as
before.

The sequence
------------

A history word holds 16 blocks (128 pixels). When a word closes (``word_done``), the sequence runs for
nine cycles, steps 0 to 8, one SRAM operation every second cycle:

.. list-table::
   :header-rows: 1

   * - step
     - word inside the line
     - last word of the line (``p_rd_two`` set)
   * - 0
     - write of the closed word (history or spare word)
     - write of the closed word
   * - 2
     - read of the word after next into the closed word's bank
     - read of the next line's word 0
   * - 4
     - read of that word's spare word (odd lines)
     - read of word 0's spare word (odd lines)
   * - 6
     - none
     - read of the next line's word 1
   * - 8
     - none
     - read of word 1's spare word (odd lines)

Read data is taken two cycles after its read (``cap2_valid``), into the bank that the word number
selects. ``op_read`` needs ``seq_step <= 4`` or ``p_rd_two``, so steps 5 to 8 of a sequence inside the
line never access the SRAMs.

Why only the assertion was wrong
--------------------------------

Words inside a line close at least 128 pixels apart, and a pixel takes at least one core cycle. Only the
last word of a line can be shorter: it holds W modulo 128 pixels, and since W is a multiple of 24, that
is 8, 16, ..., 120, or a full word. With 8 pixels the last word closes 8 or more cycles after the word
before, that is at step 7 or later of the word before's sequence, and never earlier. The sequence of a
line's last word is never cut, because the next word to close is the next line's first, at least 24
pixels and the horizontal blanking later.

So the only sequence that is ever cut is one inside the line, at step 7 or 8:

- its write (step 0) and its two reads (steps 2 and 4) are made on time, to the addresses of the closed
  word and of the word after next, and their data is taken at steps 4 and 6, before the cut;
- the steps that are lost (7 and 8) make no access;
- the new sequence writes the line's last word in the cycle after it closes, at least three cycles
  after the last read, so the SRAMs keep their idle cycle after a read (asserted separately).

None of this depends on the field lines or on the history content, which steer no step. No read or write
is lost, late or misdirected for any allowed W. The read at step 2 may fetch a word beyond the line's end
(word 3 at W = 264). Its address stays inside the block row's 15 words, and the bank that it fills is
loaded again with the next line's word 1 at step 6 of the last word's sequence, before any pixel reads
it. That read is wasted at every width whose last word is short, as it was before.

The assertion demanded that the whole nine-cycle sequence had ended. The patch (``eco/late_change.patch``)
now asserts that a word closes only after the sequence's last access, and that steps 5 to 8 of a
sequence inside the line make no access::

   assert (!(word_done && seq_busy && (p_rd_two || seq_step < 4'd5)))
     else $error("history word done before the sequence's last access");
   assert (!(seq_busy && !p_rd_two && seq_step >= 4'd5 && (op_read || op_write)))
     else $error("history access in the steps that a word may cut");

No formal proof was run. The argument rests on the interface's rule that W is a multiple of 24 and on a
pixel taking at least one cycle, which the other three assertions of the controller and the bench's
pixel checks would expose if broken.

Trace at W = 264
----------------

From ``make history-runs`` (``scripts/history_runs.sh``, which binds ``tests/history_trace.sv`` into the
history controller), on the first line of a block row (line k = 3 of the second field, so the writes go to
spare words 4050 to 4052). Word 1 closes at x = 255, word 2 (one block) at x = 263, at step 7 of word 1's
sequence. Cycles without a pixel (``lp=0``) come from the pipeline's gaps::

   x9=255 lp=1 eol=0 done=1 busy=0 step=9 two=0 | write=0 read=0 part=0 addr=18   | take=0
   x9=256 lp=1 eol=0 done=0 busy=1 step=0 two=0 | write=1 read=0 part=0 addr=4051 | take=0
   x9=257 lp=1 eol=0 done=0 busy=1 step=1 two=0 | write=0 read=0 part=0 addr=18   | take=0
   x9=258 lp=1 eol=0 done=0 busy=1 step=2 two=0 | write=0 read=1 part=0 addr=18   | take=0
   x9=259 lp=1 eol=0 done=0 busy=1 step=3 two=0 | write=0 read=0 part=0 addr=18   | take=0
   x9=260 lp=1 eol=0 done=0 busy=1 step=4 two=0 | write=0 read=0 part=1 addr=4053 | take=1 bank=1
   x9=261 lp=1 eol=0 done=0 busy=1 step=5 two=0 | write=0 read=0 part=0 addr=18   | take=0
   x9=262 lp=1 eol=0 done=0 busy=1 step=6 two=0 | write=0 read=0 part=0 addr=19   | take=0
   x9=263 lp=1 eol=1 done=1 busy=1 step=7 two=0 | write=0 read=0 part=0 addr=19   | take=0
   x9=263 lp=0 eol=1 done=0 busy=1 step=0 two=1 | write=1 read=0 part=0 addr=4052 | take=0
   x9=263 lp=0 eol=1 done=0 busy=1 step=2 two=1 | write=0 read=1 part=0 addr=15   | take=0
   x9=263 lp=0 eol=1 done=0 busy=1 step=4 two=1 | write=0 read=1 part=1 addr=4050 | take=1 bank=0
   x9=263 lp=0 eol=1 done=0 busy=1 step=6 two=1 | write=0 read=1 part=0 addr=16   | take=1 part=1 bank=0
   x9=263 lp=0 eol=1 done=0 busy=1 step=8 two=1 | write=0 read=1 part=1 addr=4051 | take=1 bank=1

Word 1's sequence writes spare word 1 (4051) and reads word 3 of its block row's history (18 =
15 x 1 + 3) into bank 1, taken at step 4. Its spare read at step 4 is not made on an even line. Word 2
closes at step 7, the sequence then starts again at step 0 and writes spare word 2 (4052) in the next
cycle; step 8 of the cut sequence would have made no access. (Odd steps of the last word's sequence are
left out above.)

Bench runs
----------

``tests/cases/make_width_cases.py`` writes one case a width: 4 fields of a moving scene at Hf = 6 (264,
1,032) or Hf = 4 (648, 1,416, 1,800). The generator asserts that every field after the first reads a
history that is not all zero and that the model's output changes when that history is read as zero
(1,026 to 4,206 pixels a field). Sign-off's bench holds twelve runs at most, and the late change's bench
has twelve, so the five runs form a second bench of the same top (``[[extra_bench]]`` in the late
change's configuration). Sign-off runs it in its coverage and mutant checks, where every run must pass
with no mutant on, but not on the netlists, and a release does not count it. ``make eco-checks`` runs
the five as well.

``scripts/history_runs.sh`` builds the bench from a source tree and runs them. On release 1.0's patched
RTL (commit f7c3c0b's patch applied to the frozen sources), every run stops at the first history line::

   [168993000] %Error: motion_history.sv:364: Assertion failed in almere_dei_tb.dut.u_history: history word done while the sequence is busy
   RUN width_264 FAIL
   RUN width_648 FAIL
   RUN width_1032 FAIL
   RUN width_1416 FAIL
   RUN width_1800 FAIL

On the patched RTL of this change, every run passes and matches the model on every pixel:

.. list-table::
   :header-rows: 1

   * - run
     - W, Hf, fields
     - pixel pairs compared
     - release 1.0
     - release 1.1
   * - width_264
     - 264, 6, 4
     - 6,336
     - FAIL (assertion)
     - PASS, 0 mismatches
   * - width_648
     - 648, 4, 4
     - 10,368
     - FAIL (assertion)
     - PASS, 0 mismatches
   * - width_1032
     - 1,032, 6, 4
     - 24,768
     - FAIL (assertion)
     - PASS, 0 mismatches
   * - width_1416
     - 1,416, 4, 4
     - 22,656
     - FAIL (assertion)
     - PASS, 0 mismatches
   * - width_1800
     - 1,800, 4, 4
     - 28,800
     - FAIL (assertion)
     - PASS, 0 mismatches

The five runs take about 8 seconds of simulation together.
