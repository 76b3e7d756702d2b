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
line stores and the edge-directed interpolator. N_DIR is 15 (D = 7). The requirements accept 9 to 19,
and the first synthesis kept 15 as the value that brings the design nearest 30,000 cells (see Size).
Sizes below are written in D where the RTL derives them from N_DIR.

This document is the plan, with its floorplan and clocking. What is seen at the ports and registers is
specified in the interface document. It describes revision C, which keeps revision B's spare cells,
REVISION register set in the layout and antenna diodes at the line-store inputs, so that later fixes can
be made in metal alone, and wins back the margins that revision B spent (see Revision C). Releases 2.0
to 2.2 are revision B and release 1.1 is revision A (see Implementation status).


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
     - sliding five-pixel cost of every direction over both line pairs, pairwise cost order, range
       checks
   * - ``direction_select``
     - edi
     - core
     - consistency mask and the one-cycle choice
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
     - two 2048x64 SRAMs, read-modify-write of the 4-bit history, clear flag, field motion total
       (late change)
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

Registers
---------

The register map is given in the interface document. Revision B adds one register, REVISION, at SPI
address 0x09. It is read-only and returns eight bits in its low byte, and its upper byte reads 0.
Revision C's frozen chip reads 0x30 and its late change 0x31 (revision B read 0x20 and 0x21). ID at
0x00 keeps 0xDE15.

Each REVISION bit comes from its own ``revision_tie`` wrapper (``u_reg_file/u_revision_0`` to
``u_revision_7``), whose value is set by a via in the layout (see Revision ties). The wrappers are kept
as hierarchy boundaries through synthesis, so that no constant is folded into the read multiplexer and
every bit reaches it on a wire of its own.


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
               (0 while the clear flag is set, and 0 for a word w > HTOP)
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

Any reset of the core datapath sets the clear flag, and while it is set the history-word read (Hold)
is taken as 0. The spare partial-word read is used as read, because a block row's second line takes
part only right after its first line, which wrote that word. The flag is cleared when a field whose line k = 0 was processed, with no FIFO flush since, completes
the history write of its last history line (h = Hf-1). A field cut short by a flush or by missing lines
leaves the flag as it was.

A complete field writes words 0 to L of every block row in full, with 0 for the blocks past the line's
end, where L = (W-1) >> 7 is the word that holds its lines' last pixel. The words past L keep what they
held. The history controller therefore keeps
HTOP, the last word that complete fields have written since the flag was last set. A complete field
that ends while the flag is set makes HTOP its own L, and one that ends while the flag is clear raises
HTOP to its L if that is larger. Hold is taken as 0 for a word above HTOP. For example, after fields
at W = 48 (L = 0) a field at W = 288 (L = 2) reads blocks 16 and up as 0, and once it completes, HTOP is
2 and the next field reads all three words. So every history word has been written by a complete field
since the flag was last set before any read returns it, however W changes between fields. A set wins
over a clear in the same cycle. The core reset sets the flag through the
flop's asynchronous reset, so it always wins. The late change keeps that order, and at the clear it
leaves the flag set when the field's motion total exceeds CUT_THRESHOLD (see the next section).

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

The late change adds a motion total per field. When a field's total exceeds the threshold register
CUT_THRESHOLD, the clear flag is set at the end of that field instead of cleared. The next field then
reads the history as 0, blends on its own motion only and writes fresh history, so the new scene is
woven at once where it is still. The frozen RTL is left as it is. The change is kept as a patch against
it and goes into the routed chip as an ECO after sign-off. Its logic is placed in the low-density area
kept beside the history controller (see Floorplan).

The total sums lp over every pixel of the field's history lines (0 <= h <= Hf-1), which is W x Hf
pixels. It is compared when the core completes the history write of line h = Hf-1, in the same cycle
and under the same conditions as the clear of the flag, and that line's last pixel is included::

   total   = sum of lp over the history lines, restarted at 0 on line k = 0     (24 bits)
   total   = min(total, 16,777,215)                                      (held, never wrapped)
   set     = (total >> 8) > CUT_THRESHOLD                                   (CUT_THRESHOLD 16 bits)
   flag    = set, at the field's end                        (where the frozen chip writes 0)

A field within the limits sums at most 1,920 x 540 x 15 = 15,552,000, so in service the total is exact
and the hold only keeps a FIELD_LINES written out of range from wrapping it to a small value. The
threshold resets to 0xFFFF (full scale). Since total >> 8 can never exceed 65,535, the flag is then
never set, and the chip behaves exactly as frozen until the host writes a lower value. The flag is set
when total >= 256 x (CUT_THRESHOLD + 1), so CUT_THRESHOLD = 0 sets it after any field that sums 256 or
more.

As an example, at 1080i with MSHIFT = 2 a still picture keeps lp near 0, while a cut gives lp = 15 on
most pixels, about 15 million. To clear on fields whose mean lp exceeds 8, we write
8 x 1,036,800 / 256 = 32,400. In the testbench's short fields (W = 48, Hf = 6) a cut sums about 3,900 and
a still field at most 336 (CUT_THRESHOLD = 4 sets the flag from 1,280).

The compare can meet other events, with these outcomes:

* A reset of the core datapath (``rst_n`` or CORE_RESET) clears the total and sets the flag through the
  asynchronous reset, so it wins over a compare in the same cycle and the flag ends up set either way.
  ``rst_n`` also returns CUT_THRESHOLD to 0xFFFF, while CORE_RESET and VIDEO_RESET keep it.
* A field cut short before its line h = Hf-1, by a new field start, a flush (VIDEO_RESET) or a missing
  line, makes no compare and leaves the flag as it was, and its partial total is dropped at the next
  line k = 0. The two blanking lines after the last active line are always processed as the field's
  tail lines, so a bottom field that lacks only its last active line still reaches h = Hf-1 and is
  compared (and clears the flag) like a complete one.
* CUT_THRESHOLD may be written during traffic. The compare uses the value held in its cycle, so a write
  that lands earlier in the field applies to that field, and one that lands in the same cycle or later
  applies to the next field.

The new flops are ``motion_total[23:0]`` in ``motion_history`` (reset with the core datapath) and
``cfg_cut_threshold[15:0]`` in ``reg_file`` (reset by ``rst_n``). The first synthesis of the patched RTL
(Yosys, generic cell mapping, hierarchical) gives 40 more flops and about 260 more cells, 174 in the
history controller and 83 in the register file. Before scan and clock gating, that is about 3% of the
chip level's 8,162 logic cells and 0.8% of both levels.

On revision B the late change is applied in the same way, by the same kind of ECO script on revision
B's routed chip. It may move at most 3% of revision B's standard-cell instances, the spare clusters and
revision ties counted, and the die, the pads and the macros stay where they are. It also changes
REVISION's bit 0 in the layout (see Revision ties).

The ECO holds every frozen cell where it is and as it is sized. Its router may still reroute a frozen
net beside the new cells, which adds wire to it. The ECO's second round times the layout on the first
round's extraction, and a frozen net that is then over its slew limit is buffered by the resizer with a
10% margin; its driver and its loads keep their place and size. On release 2.1's chip this adds one
buffer, on ``u_blender/_0000_`` (run record "Release 2.2: the late change's slew repair, clean make
signoff and release runs").

Verification of the late change
-------------------------------

The testbench run ``scene_cut`` takes the cut_field sequence at the reset value of CUT_THRESHOLD, where
the chip must behave as frozen, then a core reset, CUT_THRESHOLD = 4, two fields of a still scene A, a
cut to a still scene B and four fields of B. It goes on with a write of 0xFFFF in line k = 2 of a
saturating field (no set), a saturating field cut short after k = Hf-2 (no set), and totals of exactly
1,279 and 1,280 (no set, then a set that needs the field's last pixel). STATUS bit 2 is read at every
field start. The sign-off command accepts at most twelve runs, so in the bench of the late change
``scene_cut`` takes the place of ``cut_field``, whose fields it repeats.

.. list-table:: ``scene_cut`` results
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - frozen RTL
     - patched RTL
   * - pixel pairs that differ from the model
     - 144, 144 and 110 in the first three fields after the cut (every interpolated pair of the first
       two), and the run stopped at 400 errors
     - none in 22 fields (5,736 pairs)
   * - CUT_THRESHOLD read back
     - 0 (spare address)
     - as written
   * - STATUS bit 2 at the field starts
     - 0 at the start of the field after the cut, where 1 is expected
     - 23 of 23 reads as the model

In the model the ghost of the frozen chip shows as 288 interpolated pixels changed in each of the four
fields after the cut, by 1 to 4.5 luma codes on average, because scene B is smooth. A picture with more
vertical detail shows more.


Window and line store
=====================

Window rows
-----------

Every window tap holds an edge-clamped luma sample, and the costs are formed as sliding five-pixel sums.
When pixel x is at the centre, the correlator takes the absolute differences of every direction for
pixel x+2 only and adds them to those it took for x+1 down to x-2 in the four shifts before. A row
therefore needs taps back only to the oldest value read directly from it, not over the whole five-pixel
span. At D = 7 the rows hold:

=====================  ==========  =====  ===========================================
row                    lines       taps   span
=====================  ==========  =====  ===========================================
L0, L3 luma (outer)    k-3, k      43     x-19 to x+23 (x-3D+2 to x+3D+2)
L1, L2 luma (inner)    k-2, k-1    19     x-7 to x+11
L1, L2 chroma          k-2, k-1    18     x-6 to x+11
port B                 k           24     x to x+23
=====================  ==========  =====  ===========================================

The outer rows reach x+3D+2 for the costs. The inner rows need x+D+2 = x+9 for the costs and x-7 for the
directional averages, and they carry two extra taps at the front (x+10 and x+11) because of the offset
described next. The chroma offset is at most 2 floor(D/2) = 6, so chroma is kept for the inner rows only.
Port B enters with the live line and reaches the last of its 24 places, pixel x, when x is at the centre.

Inner row offset
----------------

When x is at the centre the outer rows must already hold live pixel x+23, but the inner rows only
x+9, so the inner rows may enter up to 2D = 14 pixels behind the outer ones. We enter them 12 pixels
behind, the largest multiple of three not above 2D (3 floor(2D/3) in the RTL). Twelve pixels are exactly
four words, so the inner word that a group needs is word j-4, read in the same cycle as outer word j.
Each SRAM is read once per group of three, and every word's three pixels enter the window in the three
cycles after its own read. The time from a read to the output of the word's last pixel is then the same
for every word of every SRAM (10 cycles, see Pipeline and latency).

With a 14-pixel offset the three inner pixels of a group would be the last two of one word and the first
of the next. Each inner SRAM would then need two reads a group, or one pixel would wait in a register
for the next group, whose start depends on port A's gaps.

Line start and line end
-----------------------

At a line start every tap of a row is loaded with the row's first pixel when it enters, the outer rows
with the line's first entry and the inner rows 12 entries later. After the last entry the rows repeat
their last pixel. Together this is the edge rule for luma.

After a line's last entry the line store runs 3D+2 = 23 padding shifts of its own, one a cycle. The
outer rows repeat from the first of them. The inner rows still read their last four words in the first
12 and repeat for the other 11. A line thus takes W + 3D + 2 window shifts, and the first 23 of them
produce no output. The next line's first entry must come at least 24 core cycles after the last entry
of a line, which the RTL asserts. In service the horizontal blanking leaves about 330 core cycles.

Line-store schedule
-------------------

Each 1024x64 SRAM holds one field line of W/3 words (640 at W = 1920), three {Y, C} pixels a word with
bits [63:60] written as 0. The roles rotate at every line start. The SRAM that held line k-3 is read for
row L0 and then written with live line k at the same address, and the other two feed rows L1 and L2.

The core takes the live pixels from ``vin_fifo`` in groups of three, one word of the live line. The
first entry of a group issues the reads and the last one the write. Cycle 0 below is the edge that
issues the reads.

=====  ===========================  ===========================  ===========================
cycle  k-3 SRAM (row L0)            k-2 SRAM (row L1)            k-1 SRAM (row L2)
=====  ===========================  ===========================  ===========================
0      read word j                  read word j-4                read word j-4
1      (idle)                       (idle)                       (idle)
2      write live word j            (idle)                       (idle)
=====  ===========================  ===========================  ===========================

The inner SRAMs are first read in the fifth group of a line (j = 4), and the inner rows are filled with
that first word. The read of an address on the k-3 SRAM always comes two cycles before the write of the
live pixels to it. The padding shifts keep the same three-cycle rhythm, so the inner rows' last four
words are read at the same place in their groups as every other word.

Field edges
-----------

At the top and bottom of a field some window rows clamp to the same line. Two rules cover every case
and keep the schedule above unchanged:

* Line k = 0 is written into all three SRAMs. On that line the outer rows take the live pixels
  directly (L0 is not read), and the inner rows read words j-4 of line 0, written four groups earlier
  in the same line. Lines k = 1 and 2 then find line 0 in every SRAM that they read for a clamped row,
  so they are ordinary lines.
* The tail lines k = Hf and Hf+1 bring no live pixels, and nothing is written on them. The bottom row
  L3 is read, at the outer row's address, from the SRAM that holds line Hf-1. The inner rows of that
  same line (L2 at k = Hf, L1 and L2 at k = Hf+1) are not read. Their luma and chroma are taken from the
  bottom row 12 pixels back, through a 12-place chroma delay on the bottom row that runs on the tail
  lines only.

No SRAM is ever read for a line that the field has not written yet. The RTL asserts that every SRAM sees
at most one access a cycle, that entries come in groups of exactly three, and that no entry arrives
while the line store is padding.


Pipeline and latency
====================

Cycle 0 is the edge that issues a line-store read. The stages after the window advance on a valid bit
and never stall.

=====  ===================================================================================
cycle  stage
=====  ===================================================================================
1      SRAM data registered at the pins
2      word unpacked into the window's newest taps
3      pixel x at the window centre, absolute differences of every direction and pair for
       pixel x+2, every window value that x needs captured and carried down the pipeline
4      pair sums for x+2 and partial sums of the four before, range checks
5      five-pixel costs
6      pairwise comparisons (e beats d)
7      consistency mask and one-hot choice, dsel registered (the only same-cycle loop)
8      ydir, cdir, vavg, yorig, corig and pb registered at the partition outputs
9-11   motion, blend, round and clip, blended pixel registered (chip level)
=====  ===================================================================================

Everything that can be computed before the choice (costs, pairwise comparisons, range checks and the
directional averages for every direction) is registered by cycle 6, so the loop stage holds only the
masks and a one-hot priority select, and dsel of pixel x reaches the consistency check of x+1 in the
next cycle.

The requirements allow 15 cycles from a line-store read to the blended pixel. A word's first pixel
enters the window at cycle 2 and its last at cycle 4. The pixel at the centre when that last pixel is
the newest outer tap has its values captured at cycle 5, leaves the partition at cycle 10 and is
blended at cycle 13, which leaves two cycles. The inner word read in the same cycle delivers its last
pixel as the newest inner tap of that same centre pixel, so inner and outer words alike reach the
outputs 10 cycles after their read. The RTL asserts the bound in two parts. In ``dei_edi`` the centre
pixel that closes a word reaches the partition outputs exactly 10 cycles after the word's read, and at
chip level every partition output is blended exactly 3 cycles later.

Throughput
----------

A field line lasts T vin clocks, 2,200 x 87.5 / 74.25 = 2,593 core cycles. The core needs
W + 3D + 2 = 1,943 window shifts, one a cycle at most. It is limited by the input instead. The 1,920
live pixels arrive over 1,920 vin clocks (2,263 core cycles) and the 23 padding shifts follow at the
core rate, so a line keeps the window busy for about 2,290 cycles. The first blended pixel of a line
waits for pixel 23, and the last one ends the padding, so LINE_CYCLES is expected near
(1,919 - 23) x 1.178 + 23 = 2,257 cycles. The testbench's sustained workload measures 2,258
(``FIGURE line_cycles``) against the 2,593 allowed, a margin of about 13%.


Motion history memory
=====================

At W = 1920 and Hf = 540 there are 240 x 270 blocks, 16 to a word, which makes 4,050 history words.
With the 15 spare words for the partials the history uses 4,065 of the 4,096 words in HIST0 and HIST1.
The address stride stays 15 words a block row for any W, so W is at most 1,920 and Hf at most 540.
Hf must also be even, because with Hf odd the last block row would have only its first line and its
history words would never be written. FIELD_LINES therefore holds even values only (bit 0 reads 0).

A block row's first line (h even) reads its 15 history words for Hold and writes 15 spare words. Its
second line (h odd) reads the 15 history words and the 15 spare words and writes the 15 history words
back, which is 45 accesses. No line's worth of history is ever held in flops. The controller keeps two
word banks of flops that alternate along the line. While the pixels of one word are blended and folded
into their bank, the other bank is written back and then loaded with the word after next. Each word
that completes starts one access sequence, with an operation every second cycle: the write of the
finished word, then the reads of the word after next (its history word, and its spare word in an odd
line). At a line end the sequence instead reads the next line's first two words, which is at most five
operations in 9 cycles. A word covers 128 pixels, so the sequence is done before the next word
completes, except at a line's last word. That word holds W modulo 128 pixels, as few as 8 at W = 264,
648, 1,032, 1,416 and 1,800, and it then completes at step 7 of the word before's sequence. Steps 5 to 8
of a sequence inside a line make no access, so the write and both reads of that sequence have been made
and their data taken, and the new sequence keeps the SRAMs' idle cycle after a read. Within one line the
read of a word therefore precedes its write, and the partial word written in the first line is read back
in the second.

The controller asserts that a word completes only after the sequence's last access, and that steps 5 to 8
of a sequence inside a line make no access. Bench runs at all five widths check every pixel against the
model.

Because the first two words of a line are read at the end of the line before, the controller predicts
the next line's number there. A line takes part in the history only if it is that line, so a line that
does not follow its predecessor in the same field reads 0 and writes nothing. In normal operation every
history line follows its predecessor, and after a flush the core restarts at line k = 0, which is not a
history line anyway.

The 2048x64 macro spends 9.0 ns of the 11.43 ns period in its read at the slow corner. The RTL takes the
read data exactly two cycles after the read and leaves the SRAM idle in the cycle in between, and both
rules are RTL assertions. That allows a two-cycle exception on the path, but the chip constraints do not
declare one. The read is timed as an ordinary single-cycle path, which the chip meets at placement with
ideal clocks.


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
line              W/2+49   T/2+44   R = W/2+119  margin low  margin high
================  =======  =======  ===========  ==========  ===========
W 1920, T 2200    1,009    1,144    1,079        70          65
W 48, T 328       73       208      143          70          65
================  =======  =======  ===========  ==========  ===========

Both lines keep T = W + 280, so the margins are the same. R = W/2 + 119 sits near the middle of the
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
     - sclk to core, core to sclk
     - a toggle from the 8th rising edge, synchronised into core, copies the register into a holding
       register in core, which the shift register loads at the 16th falling edge
   * - ``VIDEO_RESET``
     - core to vin
     - two-flop synchroniser
   * - video reset state
     - vin to core
     - two-flop synchroniser (STATUS)
   * - ``FIELD_LINES``
     - core to vin
     - static setting, written only while both domains are held in reset
   * - ``rst_n`` release
     - to each domain
     - one two-flop reset synchroniser a domain

Constraints
-----------

Each level is constrained in functional mode and in scan shift. Both modes apply 5% early and late
derates on cells and wires and the uncertainties above. In shift, ``test_mode`` is held at 1 and only
``core_clk`` is defined, at 50 ns.

At the chip every port has a pad, so the port budgets are written at the pins straight from the
requirements:

=================================  ==========================  ====================================
ports                              reference                   delay
=================================  ==========================  ====================================
``pa_d``, ``pb_d``                 rising ``vin_clk``          input, min 1.5 ns, max 7.0 ns
``vout_p0``, ``vout_p1``           rising ``vout_clk``         output, max 6.968 ns, min -1.0 ns
``spi_cs_n``, ``spi_mosi``         rising ``spi_sclk``         input, min 40 ns, max 75 ns
``spi_miso``                       rising ``spi_sclk``         output, max 5 ns, min 0
=================================  ==========================  ====================================

The output figures are the board's setup and hold against the next rising edge of the forwarded clock.
The SPI figures are the requirement's 35 ns after the falling edge, written against the rising edge
40 ns earlier. The video outputs carry 8 pF and MISO 10 pF, and every input has a 1 ns transition. The
partition has no pads, so its SDC places the ports against the mean clock arrival at its boundary and
gives the chip's side 60% of the period on every data port.

The exceptions are few, and each has its reason beside it in the SDC:

* Every crossing is bounded by ``set_max_delay -ignore_clock_latency 11.4`` with
  ``set_false_path -hold``. This covers the first stage of every synchroniser, the FIFO entries toward
  the reading clock, the held SPI address and data toward core, the read holding register toward SCLK
  and ``FIELD_LINES`` toward ``vin_clk``. The paths from the ``rst_n`` port get the same bound, because
  it asserts asynchronously and releases through the synchronisers.
* In ``func`` the A1 to X arcs of the two test clock muxes are disabled. The timer does not cut a mux's
  unselected input by case analysis, so ``core_clk`` would otherwise reach the video and SCLK registers
  as a second clock.
* A multicycle path (setup 2, hold 1) runs from ``spi_cs_n`` to the reset of the falling-edge MISO
  register. In mode 0 every falling SCLK edge of a frame follows a rising one, so the reset ends a whole
  cycle before that register's first active edge. An assertion in ``spi_slave`` checks that order in
  the testbench.
* Once the chains are stitched, the scan paths into the scan inputs are bounded at 11.4 ns and not held
  in ``func``, where ``scan_en`` is low. They are held in ``shift``.

``FIELD_LINES``, CONSIST and MOTION are static settings that the host writes only while both domains
are held in reset. Only ``FIELD_LINES`` crosses a clock boundary, and it is bounded like the crossings.

The chip's hand-off models of revision B carry the 5% derates on their input checks and time the video
outputs against ``vout_clk``, as sign-off does. Their use is described in the Almere-DEI integration
notes.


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
In test mode the set of ``armed`` is blocked and the frame logic is reset by ``rst_n``, so scan controls
both.

No FIFO pointer is ever cleared from the other domain. When one side's domain reset is requested, that
side stops accessing the FIFO and raises ``stop``. The other side sees it through a synchroniser,
stops, clears its own pointer synchronously and raises ``ack``. The first side clears its pointer on
seeing ``ack``, and leaves reset only when its request has ended and ``ack`` is seen. Then ``stop``
falls, the other side resumes and drops ``ack``, and a new ``stop`` waits for ``ack`` to be low. A side
resumes only after its synchronised copy of the other pointer has read 0. This holds by the order of
the handshake, because each side clears its pointer a cycle before it raises ``ack`` or drops ``stop``
and resumes only after a further handshake edge, so a pointer bit that resolves a cycle late has still
arrived. The core pulses ``in_flush`` to ``dei_edi`` when ``vin_fifo`` is flushed. The handshake needs both clocks
running, and its length is derived in the interface document with the reset lengths.

After a flush the ``vin_fifo`` writer drops input until the core side is out of reset and a field's
line k = 0 starts, so the core always restarts at the top of a field. The ``vout_fifo`` writer drops
pixels until the line after the reader is out of reset.

Reset distribution
------------------

``rst_n`` has no timing of its own in operation, but in scan shift it reaches every reset pin through
the synchronisers' test bypass, bounded by an 11.4 ns ``max_delay``. From revision C each reset net gets
a planned buffer tree at placement, ahead of the general repair (``flow/common/trees.tcl``): the pad's
net to the synchronisers, each synchroniser's output at the chip, and the partition's ``rst_n`` from its
port buffer. The loads are cut along the longer side of their box into leaves of at most eight pins (the
Liberty's fanout limit) that span at most 150 um at the chip and 300 um in the partition, where the
registers stand closer. A ``buf_1`` drives each leaf from the middle of its pins, and the levels above
take eight buffers each (``buf_4`` then ``buf_8`` at the chip, ``buf_2`` then ``buf_8`` in the
partition) up to a ``buf_16`` beside the driver. In revision B the repair step alone had strung up to
five ``buf_1`` on these nets, one of them driving 286 fF, and ``rst_n`` reached its latest endpoint
(``u_vin_fifo``'s clock gate enable) at 9.81 ns, against 7.70 ns on revision A. The chip's repair
sessions also aim ``rst_n`` at 7.4 ns in scan shift, so that the reset logic behind the trees (the SRAM
enables and clock gate enables that a reset holds off) is sized for it. The target is 7.70 ns at the slow
corner, flat over both levels.


Test
====

Every flop is a scan flop with an asynchronous reset. Eight chains run from ``pa_d[7:0]`` to
``vout_p0[7:0]`` when ``test_mode`` and ``scan_en`` are high, balanced within 10%, and each passes once
through ``dei_edi``. At both levels the flops are replaced by scan flops before the power grid, and the
chains are stitched after global placement, in placed order, by the project's own scripts.

Clock gates are inferred in synthesis as ``sg13g2_slgcp_1`` for every bank of two or more flops with a
common enable (21 gates over 5,385 of the partition's 5,442 flops). The scan stage joins every gate's
test input and every flop's scan enable to ``scan_en``, so a shift reaches the gated banks.

In ``dei_edi`` the flops are ordered along a serpentine over horizontal stripes about 26 um high, and
the order is cut into eight chains of 680 or 681 flops from ``scan_in[i]`` to ``scan_out[i]``. Only the
data ports of the partition are registered. Its ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and scan
ports connect directly, so the scan enable inside the partition never lags by a cycle.

At the chip, chain i starts at ``pa_d[i]`` and takes the groups in this order: the video input
registers, the core registers nearer the partition's scan input, the partition, the core registers
nearer its scan output, the SPI registers on the rising and then the falling SCLK edge, and the video
output registers, ordered back from ``vout_p0[i]``. A synchroniser's first stage always travels with its
second. A lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low) follows a rising-edge
register wherever the next one hangs on another clock tree or takes the falling edge, which places 24
latches in all. The RTL forces ``vout_p0[7:0]`` low while ``test_mode`` and ``scan_en``
are high, and the stitching script adds the scan output select ahead of those eight pads (one AND of
``test_mode`` and ``scan_en``, and an AND-OR gate a pad).

Spare cells and revision bits
-----------------------------

The spare flops of revision B (see Spare cells) are scan flops like every other. They are fixed before
the chains are stitched, and the stitching takes them by location with every other flop, so each one
lands on the nearest chain. The partition's 32 and the chip's 20 add about seven flops to each chain,
and the chains must still be balanced within 10%. The spare flops' RESET_B is tied high, so ``rst_n``
does not reach them. The spare clock gates' test enables join ``scan_en``, and the spare lockup latches
are not on a chain.

The ``revision_tie`` wrappers drive constants by design. Sign-off's coverage counts lines and branches,
and the wrappers have neither, so they need no exclusion (an exclusion that matches no point fails the
check). The bench reads REVISION at 0x09, on the RTL and on the routed netlists.

Revision B is covered by these checks, beside those of revision A:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - covers
   * - sign-off ``constrained`` and ``electrical`` at both levels
     - spare flops, clock gates and latches as clock sinks, and the clock leaves that they join
   * - scan shift through every chain on the routed netlists (``make scan-shift``)
     - the spare flops in the chains
   * - the bench's read of 0x09 on the RTL and the routed netlists
     - REVISION's value on the frozen chip and with the late change (see Registers)
   * - sign-off ``coverage`` in CI
     - line and branch coverage, which the ``revision_tie`` wrappers pass with no point of their own
   * - the list of spares from each level's routed database
     - cluster contents, places and tied pins (see Spare cells)
   * - the script that checks the late change's via edit
     - the layers changed in bit 0's area (see Revision ties)
   * - the late change's moved cells (``make eco-moved``)
     - the bound under Scene cuts and the late change
   * - the stricter antenna deck on revision B's chip and late-change GDS, at release
     - line-store inputs and every other gate (see Line-store antenna diodes)


Floorplan
=========

Core and die
------------

Utilisation is standard cells (without fill, decap and tap cells) plus macros over the core area,
counted flat over both levels. The nine SRAMs cover 2,831,774 um2:

=======================  =====  ==================  ==========
macro                    count  size (um)           area (mm2)
=======================  =====  ==================  ==========
1P 1024x64               3      784.48 x 336.46     0.792
1P 2048x64               2      784.48 x 626.70     0.983
2P 1024x32               4      685.49 x 385.37     1.057
=======================  =====  ==================  ==========

The core was sized before synthesis from an estimate of about 30,500 cells at roughly 21 um2 each, or
0.65 mm2. At 48% that needs (2.83 + 0.65) / 0.48 = 7.25 mm2, a core of about 2,700 um square. With
350 um a side for the 180 um pad cells, the bond pads, the seal ring and the spacing, the die is
3,400 x 3,400 um. The pad ring alone (24 pads of 80 um a side between 180 um corners) would need about
2,560 um, so utilisation sets the size.

The first layout kept that core, from (350.4, 351.5) to (3,049.9, 3,046.7) in die coordinates,
7,275,584 um2. At placement the standard cells of both levels (scan flops, clock gates and repair buffers
included, fill excluded) took 764,390 um2, 49.4% flat, and the routed levels 51.2%.

The RTL was frozen at commit 37f693e, the last change under ``rtl/``. Since then an RTL change needs a reason
from a report, a review or a failing test. At freeze the outline became a goal of the limits: 48% of the
core holds the frozen netlist's routed standard cells of both levels (894,800 um2) and the nine SRAMs, a
core of 2,786 um square, and with 350 um a side for the pad ring and seal ring a square die of at most
3,490 um (12,180,100 um2).

The chip is now laid out on that die: 3,490 x 3,490 um, with the core from (350.4, 351.5) to
(3,139.7, 3,137.4), 7,770,544 um2. The plan's macro places, drawn for the 2,700 um core, are scaled with
the core, except that the north row of output buffer SRAMs keeps 40 um between its macros, and the pads
keep their order with their places stretched along the longer edges. The partition is unchanged.
The places are listed under Macros. Flat utilisation on the routed levels is 47.8% (run record "The chip
rebuilt on the 48% outline").

Pad ring
--------

Each edge holds 24 pads, and supplies sit where they are used.

=====  ================  ==========================================================================
edge   order             pads
=====  ================  ==========================================================================
west   south to north    ``vin_clk``, ``pa_d[0]`` to ``pa_d[19]``, VDD, VSS, IOVDD
south  west to east      ``core_clk``, ``pb_d[0]`` to ``pb_d[9]``, VDD, VSS, ``spi_sclk``,
                         ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, IOVDD, IOVSS, ``rst_n``,
                         ``scan_en``, ``test_mode``, VDD, VSS
east   south to north    ``vout_p0[0]`` to ``vout_p0[6]``, IOVDD, ``vout_p0[7]`` to ``vout_p0[13]``,
                         IOVSS, ``vout_p0[14]`` to ``vout_p0[19]``, IOVDD, ``vout_clk``
north  west to east      VDD, VSS, ``vout_p1[0]`` to ``vout_p1[9]``, IOVSS, ``vout_p1[10]`` to
                         ``vout_p1[19]``, IOVDD
=====  ================  ==========================================================================

Port A is packed from the south end of the west edge at a 93 um pitch, led by ``vin_clk``, and the
west supplies are spread over the rest of the edge. ``core_clk`` is the south edge's westmost pad, with
port B beside it at 93 um. The rest of the south edge follows at 138 um, with the two core supply pairs
facing the partition and the history SRAMs and the IO pair by MISO. The east and north edges carry the
outputs at an even 119 um pitch with five IO supplies among them. (The plan's pitches of 90, 134 and
115 um were drawn for the 3,400 um die; each is stretched by 2,850 / 2,760 to this die's longer edge.)
``vout_clk`` is the east edge's northernmost pad, nearest both output buses and the output logic.

Macros
------

Coordinates in this table are die coordinates. Every SRAM has its signal pins on the bottom edge in R0,
so the orientation sets the side the pins face.

.. list-table:: Macro places
   :header-rows: 1
   :widths: 30 8 22 22 18

   * - instance
     - orient
     - lower left
     - upper right
     - pins face
   * - ``u_edi``
     - R0
     - (412.3, 909.7)
     - (1,772.3, 2,449.7)
     - (see Partition)
   * - ``u_history/u_hist0``
     - MX
     - (1,859.0, 413.7)
     - (2,643.5, 1,040.4)
     - north
   * - ``u_history/u_hist1``
     - R0
     - (1,859.0, 1,433.5)
     - (2,643.5, 2,060.2)
     - south
   * - ``u_vout_buffer/u_ob0``
     - R0
     - (412.3, 2,680.9)
     - (1,097.8, 3,066.2)
     - south
   * - ``u_vout_buffer/u_ob1``
     - R0
     - (1,138.1, 2,680.9)
     - (1,823.6, 3,066.2)
     - south
   * - ``u_vout_buffer/u_ob2``
     - R0
     - (1,863.4, 2,680.9)
     - (2,548.9, 3,066.2)
     - south
   * - ``u_vout_buffer/u_ob3``
     - R90
     - (2,679.4, 2,122.7)
     - (3,064.7, 2,808.2)
     - west

The floorplan script writes these places as the plan's offsets from the core's south-west corner for
its 2,700 um core (the partition at (60, 540), for example), scaled by 2,790 / 2,700;
the rest of this section gives core coordinates on this core. Every macro has a 30 um halo, made of cut
rows and a hard placement blockage, and macros stand at least 40 um apart. The partition is 87 um west
of the history SRAMs. HIST0 faces up and HIST1 faces down across a 393 um channel. OB0 to OB2 face down
onto a 231 um band above the partition, 40 um apart as the plan draws them, and OB3, turned to face
west, stands east of the band. The plan left 57.5 um between OB2 and OB3 (B2), inside the halos; on this
core the gap is 130.5 um, with 70 um of rows in its middle for the buffers of the ``vout_p1`` wires that
pass through it. Channels of 62 um run along the west and south core edges, 75 um along the east and
71 um along the north edge.

Standard cells
--------------

The chip's own cells are placed by the global placer at a target density of 0.55, routability driven,
with no fences. Three things steer it:

* The register behind every signal pad (at most two a pad) is fixed next to the core edge beside its
  pad before placement.
* A 200 x 200 um area at (2,113, 793) in core coordinates, at the east end of the history channel beside the history
  controller, is held at 30% density by a partial placement blockage for the late change.
* The macros and pads draw their logic toward them. The floorplan is arranged so that ``vin_capture``
  and ``vin_fifo`` sit in the south-west by ports A and B, the motion detector, the blender and the
  history controller at the west mouth of the history channel beside the partition's outputs, and
  ``vout_fifo``, ``vout_buffer`` and ``vout_format`` in the north-east, between HIST1, OB3 and the
  north row. The SPI slave, the register file and the reset synchronisers belong by their south pads.

Signals route on Metal2 to Metal5, with Metal1 left to cell pins and rails. Only Metal5 crosses a
macro, so no bus is planned over one.

Partition
---------

``dei_edi`` is 1,360 x 1,540 um, and its core keeps one row and ten sites clear of every edge. In the
partition's own coordinates the three line-store SRAMs stand on three sides of a square of about
825 x 860 um, with their pins toward it:

=========  ======  ====================  =========
SRAM       orient  lower left (approx.)  pins face
=========  ======  ====================  =========
west       R90     (5, 377)              east
south      MX      (381, 4)              north
north      R0      (381, 1,198)          south
=========  ======  ====================  =========

The line stores take every role in turn, so they are interchangeable and are placed in name order. They
have 20 um halos. The diagonal gaps between the west SRAM and each of the others carry the live line and
the write data into the square, so placement blockages keep cells out of them and their tracks free. A
strip about 190 um wide runs east of the south and north SRAMs over the full height.

The partition's cells are not fenced either. Global placement runs routability driven at a target
density of 0.6, which lets the correlator spread without pulling it away from the SRAM pins. At
placement the cells take 45% of the free rows (B5), and cells and SRAMs together 64.1% of the
partition's area.

=====  ===============  =======  ===================================================================
edge   range (um)       layer    pins
=====  ===============  =======  ===================================================================
south  x 20 to 331      Metal4   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``in_*``, ``cfg_*``
west   y 20 to 356      Metal3   ``scan_in[7:0]``
east   y 150 to 500     Metal3   ``out_*``, ``scan_out[7:0]``
=====  ===============  =======  ===================================================================

The south pins sit below the square's south-west corner, where the live line comes up from the input
region. The east pins face the west mouth of the history channel, and the scan inputs face port A's
pads.

In revision B the partition's timing views are written from sign-off's scaled extraction at each corner
(slow at 1.12 times the typical capacitance, fast at 0.88), one corner a session. The chip is placed,
clocked, routed and signed off against those views.

Spare cells
-----------

Revision B puts spare cells in clusters at both levels, so that a fix can later be made in metal alone.
Every cluster holds the same 21 cells, which is enough for up to two gated registers and a dozen gates,
and neighbouring clusters can be combined for a larger fix. Each instance is named
``spare<NN>_<role>``, where NN is the cluster's two-digit number at its level (``spare03_mux1`` is the
second MUX2 of cluster 3).

.. list-table:: Cluster contents
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - roles
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``flop0``, ``flop1``
   * - ``sg13g2_slgcp_1``
     - 1
     - ``clock_gate``
   * - ``sg13g2_dllrq_1``
     - 1
     - ``latch``
   * - ``sg13g2_nand2_1``
     - 4
     - ``nand0`` to ``nand3``
   * - ``sg13g2_nor2_1``
     - 4
     - ``nor0`` to ``nor3``
   * - ``sg13g2_inv_1``
     - 2
     - ``inv0``, ``inv1``
   * - ``sg13g2_mux2_1``
     - 2
     - ``mux0``, ``mux1``
   * - ``sg13g2_xor2_1``
     - 2
     - ``xor0``, ``xor1``
   * - ``sg13g2_a21oi_1``
     - 2
     - ``aoi0``, ``aoi1``
   * - ``sg13g2_buf_1``
     - 1
     - ``buf0``
   * - ``sg13g2_tielo``
     - 5
     - ``tie_low0`` to ``tie_low4`` (ties, not counted in the 21)
   * - ``sg13g2_tiehi``
     - 1
     - ``tie_high0`` (tie, not counted in the 21)

Logic inputs are tied low, and every output but the flops' Q is left open. The plan (section Revision B)
draws one tie cell a cluster, but the kit's Liberty limits a driver to a fanout of 8, so a cluster's low
inputs take five ``sg13g2_tielo`` cells of at most eight inputs each, and the RESET_B pins of the two
flops and the latch take one ``sg13g2_tiehi``.

The spares are real clock sinks. The clock pins of the two flops and the clock gate, and the latch's
GATE_N, join the clock of their region before the clock tree is built, so the tree balances them with
every other sink. In the partition that is ``clk``. At the chip, from revision C, the north-east
interior's upper cluster (spare05) and the three output-channel clusters (spare07 to spare09) stand among
``vin_clk`` registers and join ``vin_clk``, and the other six join ``core_clk``. On revision B all ten
were on ``core_clk``, and the four in ``vin_clk`` regions hung 12 sinks on a long branch of the centre
tap that set the core clock's latency target. The flops' D is tied low, and they sit on the nearest
scan chain (see Test), so a metal fix that uses one rewires only its D and Q and leaves the chain
intact.

The clock tree's latency balance leaves the spares out of each group's mean. A leaf that holds spares
alone is delayed up to its tree's target like any other, but it never sets the target, and
``make clock-insertion`` reports the insertion and skew with and without them.

.. list-table:: Cluster places
   :header-rows: 1
   :widths: 20 12 68

   * - level
     - clusters
     - region
   * - ``dei_edi``
     - 4
     - correlator square
   * -
     - 4
     - selector and interpolator strip
   * -
     - 6
     - two beside each of the three line-store controllers
   * -
     - 2
     - live-line entry
   * - ``almere_dei``
     - 2
     - history channel, beside the history controller
   * -
     - 1
     - motion detector and blender
   * -
     - 2
     - north-east interior
   * -
     - 1
     - SPI slave and register file
   * -
     - 1
     - input FIFO
   * -
     - 3
     - east and north output channels

That gives 16 clusters (336 cells) in the partition and 10 (210 cells) at the chip. The clusters are
placed by ``flow/common/spares.tcl``, which each level's floorplan script calls. It finds every region
from the floorplan's macros and pins, and the clusters are fixed before global placement. Their
combinational cells are marked ``dont_touch``, so no repair or ECO step changes them. The flops, the
clock gate and the latch are left free of ``dont_touch`` so that the clock tree builder can join them.
Spares count toward the utilisation, whose target stays 48%.

A spare is brought into use by a metal-only change on the routed database, in the same way as the late
change's ECO script connects its new cells. The spare's inputs are moved from the tie net to the signals
it needs, and its output is joined to the load. A spare flop keeps its scan connection. The flow writes
a list of the spares from each level's routed database (instance, cell, place and tied pins), and a run
record compares it with the cluster contents above.

Revision ties
-------------

Each REVISION bit (see Registers) has a tie-high and a tie-low cell, abutted and fixed beside a buffer.
A fixed Metal2 strap runs over both tie outputs and the buffer's input, and one Via1 joins the strap to
the output of the tie that sets the bit. A bit is changed by moving that one Via1, which is an edit of
Via1 and Metal1 or Metal2 alone. The late change moves bit 0's Via1 in a step of its own, after the
reroute of the changed nets, and a script then shows that nothing but Via1, Metal1 and Metal2 changed
in that bit's area.

The strap is special wiring, which the routers leave alone. Placed over the buffer, whose output is
routed, it fails OpenROAD's placement check, so from the floorplan to the final stage each bit is held by
routing obstructions in the strap's place (Metal2 for the comb, Via1 for the two cuts) and its pins stay
open. The final stage draws the strap and its cuts where the obstructions stood and joins the pins as
the cuts say. The late change's ECO turns the straps back into obstructions first, and its via edit
moves the Via1 obstruction.

Line-store antenna diodes
-------------------------

The line-store SRAM's LEF gives its inputs their gate area but not the metal inside the SRAM
(``ANTENNAMAXAREACAR``), which OpenROAD's antenna check and repair leave out, so they read the inputs
below the kit's deck. In revision B an antenna diode (``sg13g2_antennanp``) is placed beside every
line-store SRAM input pin that a signal drives, and each tied input's tie cell stands beside its pin.

On revision A the stricter antenna deck (the kit's rule with a diode counted only on the layers where it
is already joined) marked 18 gates in the partition: 12 inside the line-store SRAMs and six in standard
cells (two ``nand2`` cells of the line store and one ``a22oi`` of the interpolator). The 18 gates lie
on eight nets. Four are tied inputs of the west SRAM, whose tie cells global placement had taken about
450 um from their pins; two are SRAM address inputs with some 150 um of Metal4 before the net reaches
its driver through Metal5; and the two standard-cell nets carry about 500 um of Metal4 that joins the
driver only through a short Metal5 hop. OpenROAD read those two at 199.3 and 199.7, because its check
leaves out the cell's own input metal. Revision B therefore puts each SRAM tie beside its pin after
global placement, a diode beside every signal-driven SRAM input, and, after routing, a diode beside
every gate within 5% of its cumulative limit as OpenROAD reads it, after which the router mends those
nets. The stricter deck is run on revision B's chip and late-change GDS at release, and it must mark no
gate above a ratio of 200.

The chip's own six SRAMs (two history SRAMs and four output-buffer SRAMs) have LEFs of the same kind.
On release 2.0, whose chip flow had neither rule, the stricter deck marked 4 gates on two chip nets at
200.3 and 200.4: the address input ``B_ADDR[8]`` of the output-buffer SRAM ``u_ob0``, which OpenROAD read
at 127.2, and a hold buffer's input, which it read at 196.5. From release 2.1 the chip has both rules:
before global route a diode beside every signal-driven input of its six SRAMs, just outside the 30 um
halo across from the pin (332 diodes), and after each of the chip's ECO rounds, and the late change's, a
diode beside every gate within 5% of its cumulative limit and beside every SRAM input whose net has no
diode.


Clock plan
==========

``core_clk`` enters at the south-west corner, far from the SRAMs and the correlator, and the
requirements allow at most 3.5 ns of insertion from the pad and 0.6 ns of skew. The clock tree stage is
planned as a designed trunk in Metal4 and Metal5 with double width and spacing, from the pad to three
taps. They are the partition's clock pin on its south edge near the south-west corner, the west mouth
of the history channel, and the centre near (1,440, 1,700) in core coordinates, which serves the
partition's east strip and the core side of ``vout_fifo``. Every functional ``core_clk`` sink lies
within about 3.5 mm (Manhattan) of the pad. At roughly 0.5 ns/mm for a buffered trunk at the slow
corner, plus the pad and the local trees, the insertion is estimated near 3.0 ns. The first clock tree
will measure it, and the floorplan moves if it exceeds 3.0 ns. The taps are to be balanced by the local
trees to keep the skew within 0.6 ns. SRAM clock pins may be tapped ahead of the register leaves,
because every SRAM output is registered beside its pins.

The north-east holds only ``vin_clk`` logic. ``vin_clk`` has an input group in the south-west, kept
short so that port A and B hold is met without delay cells, and an output group in the north-east.
The two are joined by pipelined line-timing paths. ``vout_clk`` is forwarded from the ``vin_clk`` root
ahead of the output registers' leaves, so the data trails the clock at the pins. ``spi_sclk`` has a
small tree in the south channel.

In scan shift, ``core_clk`` reaches every domain through the test muxes, and its farthest sink in the
north-east is about 5.6 mm from the pad. Insertion and skew are therefore measured over the functional
``core_clk`` sinks in ``func`` only, and every chain crossing between trees has a lockup latch.

As built (``flow/almere_dei/cts.tcl``), each trunk is a chain of placed ``buf_16`` cells at the plan's
points, scaled with the core, routed on Metal4 and Metal5 at the default width: double width and spacing
routed clean but broke the ECO stage's incremental routing. Below each tap the tree builder makes local
trees of at most eight sinks, and a latency balance at the slow corner puts delay cells ahead of each
group's root until the group meets its tree's target (core_clk with SCLK, and the two ``vin_clk``
groups). On the 3,490 um layout, flat over both levels, core_clk insertion is 2.882 ns and skew
0.416 ns over 6,751 flops at the slow corner (``make clock-insertion``). Hold is repaired after the tree
in both modes; before the tree the partition's worst hold was -0.36 ns, at the line-store SRAM data
inputs, where the macro asks for 0.86 ns of hold at the slow corner.

On revision B the insertion rose to 3.332 ns. The tree's target is its latest group, and two kinds of
group set it late: the spare leaves of the north-east (see Spare cells), and clock gates whose registers
lie far apart. The blender's output gate clocked registers beside the blender and beside the output
buffer's FIFO, 1.2 mm apart, and the far end of its tree was the latest ``core_clk`` sink. From
revision C a clock gate whose registers span more than 500 um gets a copy for each cluster of them, cut
at the widest gap along the longer side, before the taps are assigned (on the first build of revision
C: the blender's two gates and one of ``vout_format``'s). The copies share the gate's enable and test
input, so the logic is unchanged. The target is then 3.0 ns of insertion and 0.6 ns of skew over the
functional sinks of both levels, which ``make clock-insertion`` holds at the slow corner, flat.


Power plan
==========

The chip's VDD and VSS run as straps on TopMetal1 (vertical) and TopMetal2 (horizontal) over the whole
core, 6 um wide at a 60 um pitch, with Metal1 rails along the rows. A ring on both layers sits in the
30 um between the pad cells and the core and takes its feed from the pad ring's own supply buses: VDD and
VSS 8.5 um wide and 5 um apart, 3 um off the core, its outer edge 25 um off the core. The kit's rules
want 5 um of TopMetal2 space beside a line wider than 5 um over a run of more than 50 um (TM2.bR), which
the ring's TopMetal2 sides keep between them and to the last TopMetal2 strap inside the core's top edge
(5.86 um).

The SRAMs block Metal1 to Metal4 and bring their supplies up as Metal4 stripes across their short side.
On an SRAM in R0 or MX, Metal5 straps cross those stripes and are tied up to TopMetal1 (4 um at a 25 um
pitch at the chip, which puts a VDD strap across the periphery supply at the pin edge in either
orientation). OB3 is turned, so its supply stripes run east to west, the way Metal5 runs, and Metal5
straps would lie along them instead of crossing them. OB3 gets its own TopMetal1 straps, 6 um at a
30 um pitch, dropped onto the stripes through stacked vias.

The partition brings its grid out as pins on TopMetal1: pairs of 2.2 um straps (VSS, then VDD 8 um
away) at a 50.4 um pitch over Metal1 rails. The chip's TopMetal2 straps land on them. Inside the
partition the south and north line stores get Metal5 straps (2 um at a 12 um pitch) up to TopMetal1.
The west line store is turned like OB3, and it takes its supply straight from the partition's TopMetal1
straps, whose offset puts a VDD strap over the middle of its VDD! band. All straps stay within the
technology's DC electromigration limits (see Electromigration).

The requirements allow 3% static drop per rail (36 mV at 1.2 V), and the drops of the two levels add.
The partition gets 1% (12 mV) and the chip 2% (24 mV), and the sign-off configuration of each level
holds its share. Sign-off measures the drop at the typical corner on the workload's power, fed at the
core supply pads. On release 2.2 it reads 0.41 mV (0.03%) in the partition and 2.49 mV (0.21%) at the
chip, 2.50 mV with the late change, so the straps carry far more margin than the drop asks for.

Electromigration
----------------

The grid is held to the DC current limits of the kit's process specification (SG13G2 Process
Specification Rev. 1.2, section 2.15, Maximum Current Densities). They are given for 11 years at 105 C:

=============================  =========================================  ==================================
layer                          specification                              technology LEF (DCCURRENTDENSITY)
=============================  =========================================  ==================================
Metal1                         0.36 mA up to 0.36 um wide, then 1 mA/um   1 mA/um
Metal2 to Metal5               0.6 mA up to 0.3 um wide, then 2 mA/um     2 mA/um
TopMetal1                      15 mA/um                                   15 mA/um
TopMetal2                      16 mA/um                                   16 mA/um
Via1 to Via4                   0.4 mA a cut                               0.4 mA/um2 of cut (14.4 uA a cut)
TopVia1                        1.4 mA a cut                               1.4 mA/um2 of cut (0.247 mA a cut)
TopVia2                        10 mA a cut                                10 mA/um2 of cut (8.1 mA a cut)
=============================  =========================================  ==================================

The metal figures agree. For the cut layers the LEF carries the specification's numbers in a field that
LEF defines per square micron of cut area, so read as LEF defines it, a 0.19 um Via1 cut would be allowed
14.4 uA instead of 0.4 mA. We use the specification's per-cut figures, since they are the qualified
values and the LEF's units are evidently a transcription of them, and the check prints the LEF reading
of every cut layer beside them for information. The narrow-line currents of the specification are used
as they stand, so a Metal1 line up to 0.36 um is allowed 0.36 mA whatever its width.

Our hottest corner is 125 C, 20 C above the specification's basis. The specification gives no activation
energy, so we derate every limit by Black's equation with a current exponent of 2 and an activation
energy of 0.9 eV, usual for aluminium lines, which gives a factor of 0.50 for the same lifetime. That
factor is an estimate. The currents come from the corner that draws the most, which is the fast one
(1.32 V), while the limits are those of 125 C, so the two worst cases are taken together.

``make em`` (``scripts/em_check.tcl`` and ``scripts/em_check.py``) measures it at each level on the routed
database. It computes the core power at the three corners on the workload's activity from sign-off's
simulation, with sign-off's extraction, and solves the VDD and VSS grids with OpenROAD's static analysis
at the corner that draws the most. The chip is fed at its core supply pads, so the pads' connections to
the ring are in the solution, and the partition at its TopMetal1 pins. At the chip the partition's own
power is placed on its instance, so the TopVia2 cuts where the chip's TopMetal2 lands on the partition's
pins carry it. Every segment is compared with its layer's limit at the width of its shape, and every via
array's share of current is divided over its cuts. The check prints each layer's worst element with its
place and fails on any element over its limit, on a layer, net or line that it cannot read, or on a
solution whose total power differs from the cells' by more than 1%. ``make eco-em`` does the same for the
late change. ``EM_LIMIT_SCALE_<layer>`` scales one layer's limit, which is how the check was seen to fail
on release 2.2's chip with every limit just below its measured worst share.

On release 2.2 nothing comes near a limit. The chip draws 21.3 mA at the fast corner (19.1 mA at
typical), the partition 13.0 mA. The worst elements are Metal1 rails, at 28.4% of their derated limit at
the chip and 17.6% in the partition. Metal3 to Metal5 straps over the SRAMs reach 12.1%, TopMetal1
6.3%, TopMetal2 6.2%, and no via cut exceeds 4.6%. Read per square micron as the LEF has it, Via1 would
reach 72% and still pass. These figures are in the run record "Grid electromigration and revision C".


Size
====

N_DIR is 15. The first synthesis (ORFS, hierarchical, ABC area script, clock gates inferred) gave these
counts, with the chip level counted without the partition, the pads and the SRAMs:

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 22 16

   * - level
     - cells
     - without buffers
     - without buffers and ties
     - flops
   * - ``dei_edi``
     - 25,433
     - 22,909
     - 22,897
     - 5,442
   * - ``almere_dei``
     - 8,624
     -
     - 8,162
     -
   * - both levels
     -
     -
     - 31,059
     -

To set N_DIR we synthesised ``dei_edi`` generically in Yosys at two values. It gave 24,649 cells at
N_DIR = 15 and 20,688 at N_DIR = 13, 16% fewer. Scaled by that, N_DIR = 13 would give about 27,400 logic
cells in all (an estimate), 2,600 below 30,000, against 1,059 above at N_DIR = 15. N_DIR therefore
stays at 15, the value nearest 30,000.

The units compare with the plan as follows. The partition's figures come from the generic synthesis,
so they add up to nearly its 24,649 cells rather than to the ORFS count.

===========================================  =======  =============
unit                                         planned  synthesised
===========================================  =======  =============
``edge_correlator``                          12,000   16,246
``edi_window``, carried values and port B    3,500    5,694
``line_store``                               1,500    1,308
``direction_select``                         4,500    809
``edi_interp``                               1,000    576
``vin_fifo``                                 -        about 1,900
``vout_fifo``                                -        about 2,100
``motion_history``                           -        about 2,000
===========================================  =======  =============

The correlator holds the 105 pairwise cost comparisons and the range checks, so the selector keeps only
the masks and the one-hot select. Both FIFOs hold their 16 entries in flops, 36 and 41 bits wide.


Implementation status
=====================

Release 1.1 is revision A (commit 8a88e3b), releases 2.0 to 2.2 are revision B, and release 2.2 (commit
ad46563) is the last release of all three levels (run record "Release 2.2: the late change's slew
repair, clean make signoff and release runs"). It reads history words that no complete field has
written once W grows between fields with no core reset, which revision C mends (see Clear flag). Main
builds revision C, which is not released. The figures in this document's sections are revision A's or
were measured before it, unless a section names a revision B release or revision C; the run records in
``runs/`` hold the figures of each run.

Revision B
----------

Revision B changed the base for the first time since the RTL freeze. It adds the REVISION register (see
Registers), the spare clusters, revision ties and line-store antenna diodes (see Floorplan), builds the
chip against partition views from sign-off's scaled extraction (see Partition) and hands off chip models
that time the video outputs (see Constraints). The late change is applied to it as to revision A.

Revision C
----------

Revision C rebuilds the base to win back the margin that revision B spent,
and measures the grid's electromigration. It keeps revision B's function, pins, floorplan, macros,
spares, revision ties and die, and revision B stays buildable from its release commit. Every margin
below holds on the frozen chip and again on the late change.

- The spare clusters take the clock of their region, far clock gates are copied by cluster, and spare
  leaves never set the latency target (see Spare cells and Clock plan). The target is 3.0 ns of
  ``core_clk`` insertion and 0.6 ns of skew over the functional sinks of both levels.
- Every reset net has a planned tree, and ``rst_n`` must reach its latest endpoint in scan shift by
  7.70 ns at the slow corner, flat (see Reset distribution, ``make reset-arrival``).
- At placement, a signal net whose pins span more than 600 um is not left to a cell of the smallest
  drive: its driver takes the next size up, or a ``buf_4`` goes beside it where there is none. On
  revision B a ``nand2_1`` drove each of the blender's 900 um ``out_interp`` wires, and
  ``out_interp[10]`` reached 88% of its slew limit.
- In each of the chip's three ECO rounds, before its setup repair, a logic gate or small buffer (below
  ``buf_4``) that drives such a net on a path with less than 0.5 ns of setup slack at the slow corner
  gets a ``buf_8`` beside it that takes the whole wire, and the rounds' hold repair leaves at least
  0.3 ns of setup on the paths that it delays. Under 0.5 ns a path cannot give both that 0.3 ns and the
  up to 0.17 ns that a round's reroute has cost. Scan capture clocks the video flops about 1 ns after
  the register file, so the static FIELD_LINES crossing into ``vin_clk`` needs hold there, and the hold
  repairs put their delay cells on that crossing's longest path, where a ``nand2_2`` drives 1.9 mm; that
  wire is the one that the rule buffers (run record "The FIELD_LINES crossing: long-wire buffers and
  hold repair with setup kept").
- Every internal signal net is held within 80% of its slew and capacitance limits at the slow corner on
  sign-off's extraction (``make net-shares``). The repairs keep 20% of each limit at placement and after
  the tree, and 25% on the chip's global routes and in its ECO rounds. The partition's ECO repairs slew
  within 75% and capacitance within 70% as well as resizing its heavy drivers. The pads' outside pins,
  which carry the specified 8 pF and 10 pF board loads, are held to the pad tables' range as before and
  are not counted. An SRAM output gets a buffer beside its pin above 80% of its 64 fF limit at the chip
  and above 75% in the partition's ECO.
- Hold keeps at least 30 ps in every mode and corner when timed flat on the kit's cell Liberty revision
  0.1.4 (``make flat-timing-kit``), beside sign-off on the flow platform's revision 0.1.3. The two
  revisions read some hold paths 35 to 60 ps apart (the SRAM data inputs, and scan shift paths from the
  core tree into the video tree). The chip's ECO rounds therefore time the fast corner on both revisions
  and keep 0.08 ns of hold, and the partition's ECO, which now times the fast corner on its own
  extraction too, keeps 0.08 ns.
- The late change repairs every net above 75% of a limit, its own and the frozen nets that it reroutes,
  and buffers a frozen SRAM output among them, in a timing round before its antenna repair and in another
  after it, with 0.08 ns of hold margin on both Liberty revisions. A round's own new nets, which the
  extraction that it reads does not hold, are repaired once more on wires estimated from placement.
- The late change spends no area that no limit needs: synthesis's buffers leave the patch before
  placement, and repair buffers the placed nets; a tap on a frozen net is a ``buf_1`` up to a 300 um
  branch and a ``buf_2`` beyond.
- The delay cells ahead of the video output pads, which set the window's early end at the fast corner,
  take the long cell (``dlygate4sd3_1``) for whole 0.24 ns steps and the short one (``dlygate4sd1_1``)
  for the rest. A long cell for a scan output's last few tens of picoseconds cost the window's late end
  0.6 ns at the slow corner on revision C's first build.
- The grid's electromigration is measured at both levels (see Electromigration).
- REVISION reads 0x30, and 0x31 with the late change. Revision C's late change carries its own patches,
  which differ from revision B's only in the REVISION value and the spare and revision checks'
  expectations.

The die is fixed and the utilisation check stops at 48.0%, so these margins share about 4,500 um2 of
cells over both levels once the late change's 7,100 um2 is reserved. The reset trees replace the repair
step's buffer chains and the gate copies remove latency padding, which pays for part of the rest. If
the margins do not fit, they give way in this order: the hold margin on 0.1.4, then the long-wire
margin, then the reset arrival. The electromigration limits and the insertion target do not give way.

Revision C is not signed off: no clean ``make signoff`` of one commit has been run on it, and it is not
released. Its current build (run record "Utilisation of revision C's late change: area recovered at its
cause") gives SIGNOFF PASS at the partition, the chip and the late change, and meets every target above
but the reset arrival: ``core_clk`` insertion 2.837 ns with 0.309 ns of skew (2.843 and 0.316 ns with
the late change), hold at least +0.052 ns on the kit's 0.1.4 Liberty (+0.060 ns), no internal net above
80% of a limit (worst 72.7%; 79.3% with the late change), electromigration at most 28.00% (28.05%),
and utilisation 47.9% (47.9955% with the late change, 348 um2 under the target). ``rst_n`` arrives at
8.261 ns (8.309 ns) through ``buf_1`` repeaters on the partition's reset tree, over the 7.70 ns target.
Setup is +0.633 ns at the chip (+0.611 ns with the late change), at the output window's late
end, and hold +0.083 ns (+0.081 ns with the late change).
