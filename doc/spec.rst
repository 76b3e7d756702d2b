=========================
Almere-DEI specification
=========================

Almere-DEI turns 1080i60 into 1080p60. Port A brings in the live field (20-bit 4:2:2 with embedded
timing codes) and port B the previous field's co-sited luma, both on one forwarded 74.25 MHz clock.
For every missing line the chip interpolates each pixel along the best of N_DIR edge directions and
blends the result with the woven pixel from port B, by how much the picture moves there. Original and
interpolated lines leave at twice the line rate, two pixels per output clock. The core runs at 87.5 MHz
and makes one interpolated pixel per cycle. An SPI slave holds the format, the thresholds and two soft
resets.

The chip is built in IHP SG13G2 as two levels: the chip ``almere_dei`` with the pad ring, video input
and output, motion history, blender, SPI and resets, and one hardened partition ``dei_edi`` with the
line stores and the edge-directed interpolator. N_DIR is 15 in this plan (D = 7). The requirements
accept 9 to 19, and every size below is written in D so that it follows the value set after the first
synthesis.

This document is the plan, with its floorplan and clocking. What is seen at the ports and registers is
specified in the interface document.


Data flow
=========

A pixel goes through the chip as follows::

   pa_d, pb_d -> vin_capture -> vin_fifo -> line_store -> edi_window -> edge_correlator
                                                                               |
                                                                       direction_select
                                                                               |
   vout_p0/p1 <- vout_format <- vout_buffer <- vout_fifo <- blender <----- edi_interp
                                                               ^               |
                                                               |               v
                                                               +--- motion_detect <-> motion_history

``vin_capture`` registers both ports beside their pads and decodes the timing codes. Active samples
of port A, with port B's sample and the line flags, go through ``vin_fifo`` into the core. The core
takes them three at a time, so that one line-store word enters the window on three consecutive
cycles. The window holds four field lines (k-3 to k, where k is the live line), three of them from
the line-store SRAMs. For each pixel the correlator scores every direction, the selector picks one,
and the interpolator forms the directional luma and chroma. At chip level the motion detector compares
port B with the vertical average, the history keeps a 4-bit motion value for every 8x2 block, and the
blender mixes directional and woven luma. The original pixel and the blended pixel cross back to the
video clock through ``vout_fifo``, and the output buffer turns each input line into an output line
pair.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 10 64

   * - unit
     - level
     - clock
     - job
   * - ``vin_capture``
     - chip
     - vin
     - pad registers for ports A and B, SAV/EAV decode (F, V, H), line flags, W and T measurement
   * - ``vin_fifo``
     - chip
     - vin to core
     - 16 entries of port A, port B and line flags, Gray pointers, flush handshake
   * - ``line_store``
     - edi
     - core
     - three 1024x64 SRAMs with rotating roles, read and write schedule
   * - ``edi_window``
     - edi
     - core
     - four-line luma window, inner lines' chroma, port B delayed to the window centre
   * - ``edge_correlator``
     - edi
     - core
     - cost of every direction over both line pairs
   * - ``direction_select``
     - edi
     - core
     - range and consistency filters, the one-cycle choice
   * - ``edi_interp``
     - edi
     - core
     - directional Y and C, vertical average, partition outputs
   * - ``motion_detect``
     - chip
     - core
     - pixel motion from port B against the vertical average, 8x2 block motion
   * - ``motion_history``
     - chip
     - core
     - two 2048x64 SRAMs, read-modify-write of the 4-bit history, clear flag
   * - ``blender``
     - chip
     - core
     - mixes directional and woven luma by motion, passes chroma
   * - ``vout_fifo``
     - chip
     - core to vin
     - 16 entries of original and blended pixel, Gray pointers, flush handshake
   * - ``vout_buffer``
     - chip
     - vin
     - four two-port 1024x32 SRAMs, write and read scheduling
   * - ``vout_format``
     - chip
     - vin
     - 1080p line and frame timing, SAV/EAV and blanking, output registers beside the pads
   * - ``spi_slave``
     - chip
     - sclk
     - mode 0 frames, MISO on the falling edge
   * - ``reg_file``
     - chip
     - core
     - registers, soft resets, SPI write and read handshakes


Pixel function
==============

The model, the RTL and the testbench follow these definitions bit for bit. Y(l, x) and C(l, x) are the
live field's 10-bit samples of field line l at pixel x. The line index l is clamped to [0, Hf-1] and,
for luma, x is clamped to [0, W-1]. B(x) is port B's luma for pixel x on the live line. For live line
k the window rows are L0 = k-3, L1 = k-2, L2 = k-1 and L3 = k, all clamped. Direction d runs over
[-D, D] with D = (N_DIR-1)/2.

Cost
----

::

   inner(d) = sum_{j=-2..2} |Y(L1, x+d+j)  - Y(L2, x-d+j)|
   outer(d) = sum_{j=-2..2} |Y(L0, x+3d+j) - Y(L3, x-3d+j)|
   cost(d)  = inner(d) + outer(d)                                   (14 bits)

An edge of one slope lines up on both pairs, because the outer rows are three times as far from the
missing line as the inner rows. As an example, take x = 100 and an edge from 200 to 600 that moves four
pixels left on every field line, with one noisy sample on L3:

============  ==============================  ==============================
row           pixels used by d = 2            luma
============  ==============================  ==============================
L1            100 to 104                      200 200 600 600 600
L2            96 to 100                       200 200 600 600 600
L0            104 to 108                      200 200 600 600 600
L3            92 to 96                        200 200 600 600 610
============  ==============================  ==============================

This gives inner(2) = 0, outer(2) = 10 and cost(2) = 10. The vertical direction compares L1 and L2 at
98 to 102 (200 200 200 200 600 against five times 600) and L0 and L3 at the same place, so
cost(0) = 1,600 + 2,000 = 3,600.

Directional luma and range test
-------------------------------

::

   ydir(d)     = (Y(L1, x+d) + Y(L2, x-d) + 1) >> 1
   lo          = min(Y(L1, x), Y(L2, x))
   hi          = max(Y(L1, x), Y(L2, x))
   range_ok(d) = (lo <= ydir(d) <= hi),    range_ok(0) = 1

In the example, ydir(2) = (600 + 600 + 1) >> 1 = 600, which lies in [200, 600].

Consistency and choice
----------------------

::

   dprev      = chosen d of pixel x-1 of the same line (0 for x = 0)
   cons_ok(d) = (|d - dprev| <= T),        cons_ok(0) = 1,    T = CONSIST (reset 2)
   candidates = { d : range_ok(d) and cons_ok(d) }            (always holds 0)
   rank(d)    = 2|d| - (d < 0 ? 1 : 0)     (0, -1, 1, -2, 2, ...)
   e beats d  if cost(e) < cost(d), or cost(e) == cost(d) and rank(e) < rank(d)
   dsel       = the candidate that no other candidate beats

Chroma
------

::

   dc   = 2 * trunc(dsel / 2)                 (dsel rounded toward zero to even)
   dc   = 0 if x+dc or x-dc lies outside [0, W-1]
   cdir = (C(L1, x+dc) + C(L2, x-dc) + 1) >> 1

An even offset keeps Cb on Cb and Cr on Cr. For dsel = -5 we get dc = 2 * trunc(-2.5) = -4, so an even
x averages the Cb samples of L1 at x-4 and L2 at x+4. At x = 2 the same choice would reach x-dc = 6
and x+dc = -2, so dc falls back to 0.

Partition outputs
-----------------

::

   ydir  = ydir(dsel)            cdir  = as above
   vavg  = (Y(L1, x) + Y(L2, x) + 1) >> 1
   yorig = Y(L1, x)              corig = C(L1, x)              pb = B(x)

Motion and history
------------------

::

   m  = |pb - vavg|                              (10 bits)
   lp = min(15, m >> MSHIFT)                     MSHIFT = MOTION (reset 2)
   h  = k - 2 + F                                (F = 0 top field, 1 bottom)

Only lines with 0 <= h <= Hf-1 take part in the history (k = 2 to Hf+1 in a top field, k = 1 to Hf in
a bottom field). Other lines read the history as 0 and write nothing. Block (bx, br) = (x >> 3, h >> 1)
covers 8 pixels of two interpolated lines. Sixteen blocks share a 64-bit word, and block bx is at bits
[4*(bx%16)+3 : 4*(bx%16)] of word w = bx >> 4. The history word of (br, w) has address br*15 + w
(0 to 4,049), whatever W is, and the spare partial words are at 4,050 + w. Address a selects HIST0 for
a < 2048 and HIST1 otherwise (bit 11), and a[10:0] is the word.

::

   Hold      = history of the pixel's block as read at the start of the line
               (0 while the clear flag is set)
   h even:     partial(bx) = max of lp over the block's 8 pixels        -> spare word
   h odd:      q    = max(partial(bx), max of lp over this line's 8 pixels)
               Hnew = max(q, Hold - 1)          (Hold - 1 saturates at 0) -> history word

Blocks past the line end (x >= W) in a written word are written as 0.

Blend and output
----------------

::

   L  = max(lp, Hold)
   w  = L + (L >> 3)                                    (0 to 16)
   yb = (ydir * w + pb * (16 - w) + 8) >> 4
   interpolated pixel = {clip(yb), clip(cdir)}
   original pixel     = {clip(yorig), clip(corig)}
   clip(v) = min(1019, max(4, v))

For example, lp = 12 with Hold = 0 gives L = 12, w = 13 and yb = (13 ydir + 3 pb + 8) >> 4. A still
block (L = 0) is woven from port B, and a block at full motion (L = 15, w = 16) is purely directional.

Clear flag
----------

Any reset of the core datapath sets the clear flag, and while it is set every history read is taken
as 0. It is cleared when a field whose line k = 0 was processed, with no FIFO flush since, completes
the history write of its last history line (h = Hf-1). A field cut short by a flush or by missing lines
leaves the flag as it was. So every history word has been written by a complete field before any read
returns it.

Scene cuts and the late change
------------------------------

The history recursion holds a block's largest recent motion and lets it decay by one step per field. On
a scene cut, port B still carries the old scene, so every block of the cut field measures high motion
(with MSHIFT = 2, any difference of 60 or more gives lp = 15) and the history is written as 15. In the
next fields the new scene is still, so q is small, but Hnew = max(q, Hold-1) gives 14, 13, 12 and so
on. Because L = max(lp, Hold), the blender keeps choosing the directional pixel over the woven one. Its
weight w stays above 8 for about eight fields and reaches 0 only after 15. The new scene's fine detail
is therefore rebuilt from a single field for several fields, soft and with line flicker, and on a
monitor this shows as a trail of the cut. This is the ghost reported from the field trial.

The late change adds a motion total per field and, when a field's total exceeds a threshold register,
sets the clear flag. The next field then reads the history as 0, blends on its own motion only, and
writes fresh history, so the new scene is woven at once where it is still. The change goes in as an
ECO after sign-off. Its registers use the spare addresses 0x08 to 0x0F, and its logic is placed in the
low-density area kept beside the history controller (see Floorplan).


Window and line store
=====================

Window widths
-------------

Pixel x needs outer taps from x-3D-2 to x+3D+2 (the outer cost reaches 3d+j with j = -2..2) and inner
taps from x-D-2 to x+D+2. At N_DIR = 15 that is 47 outer taps (x-23 to x+23) and 19 inner taps (x-9 to
x+9). The outer rows (L0 and the live L3) therefore enter the window 2D = 14 pixels ahead of the inner
rows (L1 and L2). Luma is kept for all four rows, chroma only for the inner rows near the centre (at D
= 7 the chroma offset is at most 6, so C of L1 and L2 spans x-6 to x+6). Port B enters with the live
line and shifts beside the outer taps, 3D+2 = 23 places, until pixel x is at the centre.

At a line start every tap of a row is loaded with the row's first pixel when it enters, and at the
line end the rows are padded by repeating the last pixel, which is the edge rule for luma. A line
takes W + 3D + 2 window shifts, and the first 3D+2 of them produce no output.

Line-store schedule
-------------------

Each 1024x64 SRAM holds one field line of W/3 words (640 at W = 1920), three {Y, C} pixels a word with
bits [63:60] written as 0. The roles rotate every line. The SRAM that held line k-3 is read for row L0
and written with the live line k at the same addresses, and the other two feed L1 and L2.

The core takes the live pixels from ``vin_fifo`` in groups of three, one word of the live line, and
each group runs the line store for three cycles. At D = 7 the schedule is as below, with cycle 0 the
edge that issues the first read.

=====  ============================================  ============================================
cycle  k-3 SRAM (row L0)                             k-2 and k-1 SRAMs (rows L1, L2)
=====  ============================================  ============================================
0      read word j                                   read word j-5
1      (free)                                        read word j-4
2      write live word j                             (free)
=====  ============================================  ============================================

Every SRAM is accessed at most twice in three cycles. The read of an address on the k-3 SRAM always
comes before the write of the live pixels to that address, two cycles later in the same group. Because
2D = 14 is not a multiple of three, the three inner pixels that enter with outer word j are the last two
of word j-5 and the first of word j-4, so each inner SRAM is read for both words in every group. That
way no pixel waits in a register for the next group, whose start depends on port A's gaps, and the
15-cycle latency holds for every pixel of every word. After the last live group, the padding shifts
keep the same three-cycle rhythm and the inner rows finish their last 14 pixels with the same reads.

At the field edges some rows clamp to the same line. An inner row whose line is also an outer row's
line takes its taps from that outer row, since the outer span covers the inner span (at k = 0 every row
is the live line, at k = 1 the rows L0 to L2 are line 0, and on the tail lines L2 and L3, and at k =
Hf+1 also L1, are line Hf-1). No SRAM is ever read for a line that the field has not written yet, and
none sees more than two accesses in a group.


Pipeline and latency
====================

Cycle 0 is the edge that issues a line-store read. The stages after the window advance on a valid bit
and never stall.

=====  ===================================================================================
cycle  stage
=====  ===================================================================================
1      SRAM data registered at the pins
2      word unpacked into the window's newest taps
3      pixel x at the window centre, absolute differences for every direction and pair,
       every window value that x needs captured and carried down the pipeline
4-5    5-pixel sums, pair sum
6      pairwise comparisons (e beats d), range checks
7      consistency mask and one-hot choice, dsel registered (the only same-cycle loop)
8      ydir, cdir, vavg, yorig, corig and pb registered at the partition outputs
9-11   motion, blend, round and clip, blended pixel registered (chip level)
=====  ===================================================================================

Everything that can be computed before the choice (costs, pairwise comparisons, range checks and the
directional averages for every direction) is registered by cycle 6, so the loop stage holds only the
masks and a one-hot priority select, and dsel of pixel x reaches the consistency check of x+1 in the
next cycle.

The requirements allow 15 cycles from a line-store read to the blended pixel. A word's first pixel
enters the window at cycle 2 and its last at cycle 4, so the last pixel is at the centre at cycle 5,
at the partition outputs at cycle 10 and blended at cycle 13. That leaves two cycles. For an inner
word read at cycle 1, the pixel used in the same group is blended at cycle 13 as well, 12 cycles after
its read. The RTL asserts the bound in two parts. In ``dei_edi`` every pixel that a read delivers
reaches the partition outputs, as the newest tap of the pixel at the centre, within 10 cycles of that
read. At chip level every partition output is blended exactly 3 cycles later.

Throughput
----------

A field line lasts T vin clocks, 2,200 x 87.5 / 74.25 = 2,593 core cycles. The core needs
W + 3D + 2 = 1,943 window shifts, one a cycle at most. It is limited by the input instead. The 1,920
live pixels arrive over 1,920 vin clocks (2,263 core cycles) and the 23 padding shifts follow at the
core rate, so a line keeps the window busy for about 2,290 cycles. The first blended pixel of a line
waits for pixel 23, and the last one ends the padding, so LINE_CYCLES is expected near
(1,919 - 23) x 1.178 + 23 = 2,257 cycles against the 2,593 allowed, a margin of about 13%.


Motion history memory
=====================

At W = 1920 and Hf = 540 there are 240 x 270 blocks, 16 to a word, which makes 4,050 history words.
With the 15 spare words for the partials the history uses 4,065 of the 4,096 words in HIST0 and HIST1.
The address stride stays 15 words a block row for any W, so W is at most 1,920 and Hf at most 540.

A block row's first line (h even) reads its 15 history words for Hold and writes 15 spare words. Its
second line (h odd) reads the 15 history words and the 15 spare words and writes the 15 history words
back, which is 45 accesses. A word covers 128 pixels, so the controller has at least 128 cycles for
its three accesses, and no line's worth of history is ever held in flops. The controller reads a word
before its first pixel reaches the blend, and writes it after its last pixel's motion is known, so
within one line the read of a word always precedes its write. The partial word written in the first
line is read back in the second.

The 2048x64 macro spends 9.0 ns of the 11.43 ns period in its read at the slow corner, and the access
rate allows a slower path, so the history read is a two-cycle path. Data is taken exactly two cycles
after the read, and the SRAM is never accessed in the cycle in between. Both rules are RTL assertions,
and the timing exception has a written reason beside it.


Output buffer and the pair offset
=================================

The output buffer holds one 20-bit pixel a word. The even and odd pixels of the original line go to
OB0 and OB1 and those of the interpolated line to OB2 and OB3, all at address x >> 1, so one read gives
``vout_p0`` and ``vout_p1`` together. Each SRAM holds W/2 words of one line (960 of 1,024). The buffer
thus holds a single line pair, and the next line's writes reuse the addresses of the pair being read.
Writes follow the input line at one entry a vin clock (the original and the blended pixel of one x),
and reads take two pixels of a line a vin clock.

The output pair of input line k starts R vin clocks after the edge e0 that captures pixel 0 of line k
in the input pad register. Edge e0 + R launches pixels 0 and 1 of the original line, and the
interpolated line follows T/2 clocks later. We choose R so that the reads of a line never pass its
writes, and the next line's writes never pass the reads of the interpolated line.

Write latency
-------------

Let c be the number of vin clocks from the capture of pixel x at the pads to its write into the
buffer. Pixel x can only be blended once pixel x+3D+2 is in the window, so c contains the 23-pixel
window wait. The terms, with a core cycle counted as 74.25/87.5 = 0.849 vin clocks and one cycle of
metastability resolution allowed in each synchroniser, are:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - min
     - max
   * - pad register to ``vin_fifo`` write
     - 2
     - 2
   * - window wait, pixel x+23 arrives
     - 23
     - 23
   * - rest of its group, 2-ph vin clocks, plus its place in the take, ph core cycles (ph 0 to 2)
     - 1.7
     - 2
   * - ``vin_fifo`` synchroniser to the take, 2 to 4 core cycles
     - 1.7
     - 3.4
   * - take to ``vout_fifo`` write, 1 + 11 + 1 core cycles
     - 11.0
     - 11.0
   * - ``vout_fifo`` synchroniser to the read
     - 2
     - 4
   * - read to buffer write
     - 1
     - 1
   * - c
     - 43
     - 46

The sums are 42.4 and 46.4, and c is a whole number of clocks with the lower terms strict, so
c_min = 43 and c_max = 46. At the line end the padding shifts run at the core rate, so the last 23
pixels skip part of the window wait. They then queue in ``vout_fifo`` behind the earlier pixels,
because the buffer takes one entry a vin clock and the pixels arrived one a vin clock, so c never
falls along a line.

The offset
----------

The read of buffer address i is issued two clocks before the pins (the SRAM output is registered in
``vout_format`` and again in the output register), at e0 + R + i - 2. A read must come at least one
clock after both writes of that address, the later being pixel 2i+1 at e0 + 2i+1 + c::

   R + i - 2 >= 2i + 1 + c_max + 1      for i = W/2 - 1:   R >= W/2 + c_max + 3 = W/2 + 49

The next line's write of pixel 2i into OB2 or OB3 comes at e0 + T + 2i + c and must be at least one
clock after the interpolated line's read of address i at e0 + R + T/2 + i - 2::

   T + 2i + c_min >= R + T/2 + i - 1    for i = 0:         R <= T/2 + c_min + 1 = T/2 + 44

The original line's reads are T/2 earlier and bind less.

================  =======  =======  ===========  ==========  ===========
line              W/2+49   T/2+44   R = W/2+120  margin low  margin high
================  =======  =======  ===========  ==========  ===========
W 1920, T 2200    1,009    1,144    1,080        71          64
W 48, T 328       73       208      144          71          64
================  =======  =======  ===========  ==========  ===========

Both lines keep T = W + 280, so the margins are the same. R = W/2 + 120 sits near the middle of the
window and absorbs a change of several stages in any of the latencies above. The offset needs
T >= W + 152.


FIFOs
=====

Both FIFOs have 16 entries, Gray pointers and two-flop synchronisers.

``vin_fifo`` is written one entry a vin clock and emptied by the core three at a time as soon as three
are visible. An entry leaves within 2 vin clocks (the rest of its group) plus 7 core cycles
(synchroniser, place in the take and one cycle behind a previous take) of its write, about 107 ns, in
which at most 8 entries are written. The writer's copy of the read pointer lags by at most 4 vin
clocks, which adds 4, so the writer never counts more than 12.

``vout_fifo`` cannot overflow either, because the core's output rate is bounded by the input rate plus
the 3D+2 padding shifts at a line end. Within a line the core blends the pixels that the input
delivered, one a vin clock, in groups of three at the core rate, which leaves at most one entry of
backlog. At the line end the last group and the 23 padding shifts give 26 pixels in 26 core cycles
while the reader takes 22, which adds 4 more. Up to 5 entries can be waiting in the reader's
synchroniser and up to 4 reads can be unseen by the writer, so the writer never counts more than 14.


Clocks and crossings
====================

=====================  ======================================  =========  ===============
clock                  source                                  period     uncertainty s/h
=====================  ======================================  =========  ===============
``core_clk``           own pad, south-west corner              11.428 ns  0.35 / 0.05 ns
``vin_clk``            west pad, forwarded with ports A and B  13.468 ns  0.40 / 0.05 ns
``vout_clk``           generated on its pad from ``vin_clk``   13.468 ns  0.40 / 0.05 ns
``spi_sclk``           south pad                               80 ns      0.35 / 0.05 ns
``core_clk`` in shift  core pad, every domain via test muxes   50 ns      0.35 / 0.05 ns
=====================  ======================================  =========  ===============

The three functional clocks are asynchronous. In ``test_mode`` clock muxes at the roots of ``vin_clk``
and ``spi_sclk`` select ``core_clk``, and the reset synchronisers are bypassed.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 18 52

   * - crossing
     - direction
     - method
   * - ``vin_fifo``
     - vin to core
     - Gray pointers, two-flop synchronisers, stop/ack flush handshake
   * - ``vout_fifo``
     - core to vin
     - the same
   * - SPI write
     - sclk to core
     - address and data held in the sclk domain, toggle synchronised into core
   * - SPI read
     - core to sclk
     - the register value is copied into a holding register in core during the turnaround byte and
       loaded by the shift register at its end
   * - ``VIDEO_RESET``
     - core to vin
     - two-flop synchroniser
   * - video reset state
     - vin to core
     - two-flop synchroniser (STATUS)
   * - ``FIELD_LINES``
     - core to vin
     - static, written while the domains are held in reset
   * - ``rst_n`` release
     - to each domain
     - one two-flop reset synchroniser a domain

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most 11.4 ns together with
``set_false_path -hold``.


Resets
======

``rst_n`` asserts asynchronously in every flop and releases through one two-flop synchroniser per
domain. The core datapath is reset by ``rst_n`` or CONTROL.CORE_RESET, and the video domain by
``rst_n`` or CONTROL.VIDEO_RESET, synchronised into ``vin_clk``. The register file itself is reset by
``rst_n`` only, so either domain can be reset alone while the host keeps access.

The SPI frame logic has no synchroniser, because SCLK does not run between frames. It is held in reset
while ``spi_cs_n`` is high or while a flag ``armed`` is clear. ``armed`` is cleared asynchronously by
``rst_n`` low and set while ``spi_cs_n`` is high, with the clear dominant, so after ``rst_n`` only a new
CS fall starts a frame. The write toggle and the held address and data are reset by ``rst_n`` only.

No FIFO pointer is ever cleared from the other domain. When one side's domain reset is requested, that
side stops accessing the FIFO and raises ``stop``. The other side sees it through a synchroniser,
stops, clears its own pointer synchronously and raises ``ack``. The first side clears its pointer on
seeing ``ack``, and leaves reset only when its request has ended and ``ack`` is seen. Then ``stop``
falls, the other side resumes and drops ``ack``, and a new ``stop`` waits for ``ack`` to be low. The
core pulses ``in_flush`` to ``dei_edi`` when ``vin_fifo`` is flushed. The handshake needs both clocks
running, and its length is derived in the interface document with the reset lengths.

After a flush the ``vin_fifo`` writer drops input until the core side is out of reset and a field's
line k = 0 starts, so the core always restarts at the top of a field. The ``vout_fifo`` writer drops
pixels until the line after the reader is out of reset.


Test
====

Every flop is a scan flop with an asynchronous reset. Eight chains run from ``pa_d[7:0]`` to
``vout_p0[7:0]`` when ``test_mode`` and ``scan_en`` are high, balanced within 10%, and each passes once
through ``dei_edi``. The chains are inserted by the project's script after synthesis. Flops on the
falling edge head their chain or sit behind a lockup latch, and so does every place where a chain
passes between the ``core_clk`` tree and a muxed ``vin_clk`` or ``spi_sclk`` tree. Clock gates are
inferred in synthesis as ``sg13g2_slgcp_1`` with ``scan_en`` on the test input. Only the data ports of
``dei_edi`` are registered. Its ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and scan ports connect
directly, so the scan enable inside the partition never lags by a cycle.


Floorplan
=========

Core and die
------------

Utilisation is standard cells (without fill, decap and tap cells) plus macros over the core area,
counted flat over both levels. The nine SRAMs cover 2.83 mm2:

=======================  =====  ==================  ==========
macro                    count  size (um)           area (mm2)
=======================  =====  ==================  ==========
1P 1024x64               3      784.48 x 336.46     0.792
1P 2048x64               2      784.48 x 626.70     0.983
2P 1024x32               4      685.49 x 385.37     1.057
=======================  =====  ==================  ==========

About 30,500 cells at roughly 21 um2 each add 0.65 mm2. At 48% that needs (2.83 + 0.65) / 0.48 =
7.25 mm2, a core of 2,700 um square. With 350 um a side for the 180 um pads, the seal ring and the
spacing, the die is 3,400 um square. The pad ring alone (24 pads of 80 um a side between 180 um corners)
would need about 2,560 um, so utilisation sets the size. The core is fixed at RTL freeze and then joins
the limits. The planned cell count is an estimate, corrected after the first synthesis, when N_DIR is
set to bring the total nearest 30,000 cells.

Pad ring
--------

Each edge holds 24 pads, and supplies sit where they are used. The eight core supply pads are next
to the core logic, and five of the eight IO supply pads are beside the 41 switching outputs. ``core_clk`` is the south edge's westmost pad.

=====  ================  ==========================================================================
edge   order             pads
=====  ================  ==========================================================================
west   south to north    ``pa_d[0]`` to ``pa_d[9]``, IOVDD, ``vin_clk``, ``pa_d[10]`` to ``pa_d[19]``,
                         VDD, VSS
south  west to east      ``core_clk``, ``pb_d[0]`` to ``pb_d[9]``, IOVDD, IOVSS, VDD, VSS, ``rst_n``,
                         ``test_mode``, ``scan_en``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
                         ``spi_miso``, VDD, VSS
east   south to north    IOVDD, ``vout_p0[0]`` to ``vout_p0[9]``, IOVSS, ``vout_clk``, ``vout_p0[10]``
                         to ``vout_p0[19]``, IOVDD
north  west to east      VDD, VSS, ``vout_p1[0]`` to ``vout_p1[9]``, IOVSS, IOVDD, ``vout_p1[10]`` to
                         ``vout_p1[19]``
=====  ================  ==========================================================================

Port A is packed from the south end of the west edge, next to the input region, with ``vin_clk`` in
the middle of its group. ``core_clk`` and port B are packed from the west end of the south edge, and
the second south VDD/VSS pair sits under the history SRAMs. The east pads are packed toward the north
end and the north pads toward the east end, so the output registers and their ``vin_clk`` tree stay
in the north-east.

Regions and macros
------------------

Coordinates are in um from the core's south-west corner. A 60 um channel runs along every core edge
for the pad-side registers. The macro places follow from the LEF sizes with at least 40 um between
macros, and include the design review's fixes B2, B3 and B5. Every SRAM has its signal pins on the
bottom edge in R0, so the orientation sets the side the pins face.

.. list-table:: Macro places
   :header-rows: 1
   :widths: 34 10 22 22 12

   * - instance
     - orient
     - lower left
     - upper right
     - pins face
   * - ``u_edi/u_line_store/u_ls0``
     - R90
     - (60.00, 916.50)
     - (396.46, 1,700.98)
     - east
   * - ``u_edi/u_line_store/u_ls1``
     - MX
     - (436.50, 540.00)
     - (1,220.98, 876.46)
     - north
   * - ``u_edi/u_line_store/u_ls2``
     - R0
     - (436.50, 1,741.00)
     - (1,220.98, 2,077.46)
     - south
   * - ``u_history/u_hist0``
     - MX
     - (1,460.00, 60.00)
     - (2,244.48, 686.70)
     - north
   * - ``u_history/u_hist1``
     - R0
     - (1,460.00, 1,047.30)
     - (2,244.48, 1,674.00)
     - south
   * - ``u_vout_buffer/u_ob0``
     - R0
     - (60.00, 2,254.63)
     - (745.49, 2,640.00)
     - south
   * - ``u_vout_buffer/u_ob1``
     - R0
     - (785.49, 2,254.63)
     - (1,470.98, 2,640.00)
     - south
   * - ``u_vout_buffer/u_ob2``
     - R0
     - (1,510.98, 2,254.63)
     - (2,196.47, 2,640.00)
     - south
   * - ``u_vout_buffer/u_ob3``
     - R270
     - (2,254.63, 1,714.00)
     - (2,640.00, 2,399.49)
     - west

The regions around them are:

input (x 60 to 600, y 60 to 500, and the west channel)
   ``vin_capture`` and ``vin_fifo``, next to port A and port B.

partition (1,360 x 1,540 at (60, 540))
   ``dei_edi``. The line stores sit on its west, south and north sides with their pins toward the
   784 um square between them, which holds the window and the correlator. ``direction_select`` and
   ``edi_interp`` fill the 200 um strip east of the square over the partition's full height. The live
   line enters at the south-west corner and the outputs leave by the east edge below y 1,700. The
   strip change (B5) brings the square from 67% to about 51% density, and the strip holds about 5,500
   cells at about 40%.

history (x 1,460 to 2,245, y 60 to 1,674)
   HIST0 faces up and HIST1 faces down across a 360 um channel (B3), about 0.22 mm2 between the
   halos. The motion detector and the blender sit at the channel's west mouth beside the partition's
   outputs, and the history controller in the channel. A 200 x 200 um area at the channel's east end
   (x 2,045 to 2,245, y 767 to 967) is held at low density by a partial placement blockage for the
   late change.

north row and east
   OB0 to OB2 face down onto a 175 um band above the partition, and OB3 faces west. The row and the
   OB3 place come from the LEF sizes, which leaves 58 um between OB2 and OB3 (B2). The ``vout_p1``
   outputs reach the north channel through that gap, which lies inside the halos, so they are buffered
   on either side of it.

north-east interior (x 1,460 to 2,254, y 1,714 to 2,254)
   ``vout_fifo`` with its core side at the south-west corner, ``vout_buffer`` and ``vout_format``.

edge channels
   The SPI slave, the register file and the reset synchronisers by their south pads, and the output
   registers by the east and north pads.

Signals route on Metal1 to Metal5. Only Metal5 crosses a macro, so no bus is planned over one.


Clock plan
==========

``core_clk`` enters at the south-west corner, far from the SRAMs and the correlator, and the
requirements allow at most 3.5 ns of insertion from the pad and 0.6 ns of skew. It runs on a designed
trunk in Metal4 and Metal5 with double width and spacing, from the pad to three taps. They are the
partition's clock pin at its south-west corner, the west mouth of the history channel, and the centre
near (1,440, 1,700), which serves the partition's east strip and the core side of ``vout_fifo``. Every
functional ``core_clk`` sink lies within about 3.5 mm (Manhattan) of the pad. At roughly 0.5 ns/mm for
a buffered trunk at the slow corner, plus the pad and the local trees, the insertion is estimated near
3.0 ns. The first clock tree measures it, and the floorplan moves if it exceeds 3.0 ns. The taps are
balanced by the local trees to keep the skew within 0.6 ns. SRAM clock pins may be tapped ahead of
the register leaves, because every SRAM output is registered beside its pins.

The north-east holds only ``vin_clk`` logic. ``vin_clk`` has an input group in the south-west, kept
short so that port A and B hold is met without delay cells, and an output group in the north-east.
The two are joined by pipelined line-timing paths. ``vout_clk`` is forwarded from the ``vin_clk`` root
ahead of the output registers' leaves, so the data trails the clock at the pins. ``spi_sclk`` has a
small tree in the south channel.

In scan shift, ``core_clk`` reaches every domain through the test muxes, and its farthest sink in the
north-east is about 5.6 mm from the pad. Insertion and skew are therefore measured over the functional
``core_clk`` sinks in ``func`` only, and every chain crossing between trees has a lockup latch.


Power plan
==========

VDD and VSS run as straps on TopMetal1 (vertical) and TopMetal2 (horizontal) over the whole core, with
a ring on both layers connected to the eight core supply pads. The SRAMs block Metal1 to Metal4, and
their supply pins are on Metal4, so every SRAM gets Metal5 straps across it, tied up to TopMetal1. The
partition brings its grid out as pins on TopMetal1, which the chip's straps land on. All straps stay
within the technology's DC electromigration limits.

The requirements allow 3% static drop per rail (36 mV at 1.2 V), and the drops of the two levels add.
The partition gets 1% (12 mV) and the chip 2% (24 mV), and the sign-off configuration of each level
holds its share. The strap pitch is set from the first static IR run.


Size
====

The planned size at N_DIR = 15 is about 22,500 cells in ``dei_edi`` (correlator 12,000, selector 4,500,
window with the carried values and port B 3,500, line store 1,500, interpolator 1,000) and 8,000 in the
chip's own logic. These are estimates. After the first synthesis N_DIR is set (odd, 9 to 19) to bring
the total nearest 30,000, and these figures are corrected to the counts.
