=====================
Almere-DEI interface
=====================

Almere-DEI takes a 1080i field on port A, the previous field's luma on port B, and gives out 1080p two
pixels per clock. Its settings are written over SPI. This document gives what is seen at the chip's
pins, its registers and the ports of the partition ``dei_edi``, in enough detail to verify the design
from it. The derivations behind the figures are in the specification.


Chip ports
==========

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``core_clk``
     - in
     - south
     -
     - core clock, 87.5 MHz (20 MHz in scan shift). Westmost pad of the south edge
   * - ``vin_clk``
     - in
     - west
     -
     - video clock, 74.25 MHz, forwarded with ports A and B
   * - ``pa_d[19:0]``
     - in
     - west
     - ``vin_clk``
     - port A, live field: Y on [19:10], C on [9:0]. Scan inputs on [7:0] in shift
   * - ``pb_d[9:0]``
     - in
     - south
     - ``vin_clk``
     - port B, previous-field luma
   * - ``vout_clk``
     - out
     - east
     -
     - ``vin_clk`` forwarded
   * - ``vout_p0[19:0]``
     - out
     - east
     - ``vout_clk``
     - first pixel of each clock, Y on [19:10], C on [9:0]. Scan outputs on [7:0] in shift
   * - ``vout_p1[19:0]``
     - out
     - north
     - ``vout_clk``
     - second pixel of each clock
   * - ``spi_sclk``
     - in
     - south
     -
     - SPI clock, mode 0, at most 12.5 MHz
   * - ``spi_cs_n``
     - in
     - south
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - south
     - ``spi_sclk``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - south
     - ``spi_sclk``
     - SPI data out, changes on the falling edge
   * - ``rst_n``
     - in
     - south
     - async
     - chip reset, active low, asserts asynchronously
   * - ``scan_en``
     - in
     - south
     -
     - scan shift enable (0 in functional mode)
   * - ``test_mode``
     - in
     - south
     -
     - test mode (0 in functional mode)

The 41 video outputs and MISO drive the board's 8 pF and 10 pF through ``sg13g2_IOPadOut16mA``. Ports A
and B change between 1.5 and 7.0 ns after each rising ``vin_clk`` edge, so a sample is captured at the
rising edge that follows its change. The outputs change between 1.0 and 6.5 ns after each rising
``vout_clk`` edge at the pins.


Video input
===========

Lines and timing codes
----------------------

Port A carries BT.1120 4:2:2 video, Y on [19:10] and C on [9:0]. A timing reference code is four
consecutive samples 3FF, 000, 000, XYZ on both halves, and it is decoded from the Y half.

=====  ====================================================
bit    XYZ word
=====  ====================================================
9      1
8      F (0 top field, 1 bottom field)
7      V (1 vertical blanking)
6      H (1 EAV, 0 SAV)
5:2    P3 = V^H, P2 = F^H, P1 = F^V, P0 = F^V^H
1:0    0
=====  ====================================================

A line is EAV, horizontal blanking, SAV, then W active samples. Sample x of a line is pixel x, and its
chroma is Cb for even x and Cr for odd x. W is counted between SAV and the next EAV, and T is the number
of clocks from one EAV to the next. Both are measured on every line and must stay the same within a
field. In service W = 1920 and T = 2200. The chip accepts W as a multiple of 24 up to 1,920, T even,
and W + 152 <= T <= 4,094. In traffic ``vin_clk`` may stop only from 48 clocks after an EAV until that
line's SAV. The outputs then hold.

Fields
------

A field is a run of V = 1 lines, then Hf lines with V = 0, then V = 1 lines, and its F bit tells top
from bottom. Hf must equal FIELD_LINES, so it is even, and may be at most 540. Live line k = 0 is the field's first
line with V = 0. The two V = 1 lines after the last active line are the tail lines k = Hf and Hf+1, on
which port A carries blanking and port B still carries its lines in the active interval.

======  ===============  ========  =========  ===========
field   leading V = 1    V = 0     tail       total
======  ===============  ========  =========  ===========
top     20               Hf        2          Hf + 22
bottom  21               Hf        2          Hf + 23
======  ===============  ========  =========  ===========

In service Hf = 540, so a top field has 562 lines and a bottom field 563, and a frame has
2 Hf + 45 = 1,125 lines. The testbench keeps the same shape with short fields, W = 48 and T = W + 280.

Port B alignment
----------------

Port B's sample x arrives on the same clock as port A's sample x. With live line k it carries the
previous field's luma of the missing line between live lines k-2 and k-1. That is previous-field line
k-2 when the live field is top, and k-1 when it is bottom:

======================  ===============  ====================  =================
live field, line k      missing line     port B carries        frame row
======================  ===============  ====================  =================
top, k                  between k-2,k-1  bottom line k-2       2k - 3
bottom, k               between k-2,k-1  top line k-1          2k - 2
top, k = 2              between 0, 1     bottom line 0         1
bottom, k = 1           above line 0     top line 0            0
======================  ===============  ====================  =================

Port B lines outside 0 to Hf-1 (top k = 0 and 1, bottom k = 0 and Hf+1) fall on output lines in vertical
blanking and are not shown. Port B's timing codes are not decoded.


Line numbering
==============

Four counts describe where a pixel is:

k
   live line of the field, 0 to Hf+1, counted from the first V = 0 line.
h
   history line, h = k - 2 + F. Lines with 0 <= h <= Hf-1 (top k = 2 to Hf+1, bottom k = 1 to Hf)
   read and write the motion history.
n
   output line counter, 0 to FL-1 with FL = 2 Hf + 45. Lines n = 41 to 40 + 2 Hf are active (V = 0).
r
   output row, r = n - 41, 0 to 2 Hf - 1.

Every input line k, blanking lines included, starts an output line pair, which is the original field
line k-2 followed by the interpolated line below it. The counter advances by one every output line and
does not restart at fields. At the start of the pair made from a field's line k = 0 it must equal 37 +
F. If it does not, it is loaded with 37 + F, so after an unbroken sequence of fields nothing changes,
and after a break the frame around the break is shorter or longer than FL lines.

Pair k starts at n = 37 + F + 2k (modulo FL). The original line k-2 is row r = 2k - 4 + F, and the
interpolated line is row 2k - 3 + F.

======  ====  ==========  ===========================  ====================  ====
field   k     pair n      first line                   second line           h
======  ====  ==========  ===========================  ====================  ====
top     0     37, 38      blanking                     blanking              -
top     2     41, 42      r 0, top line 0              r 1, interpolated     0
top     541   1119, 1120  r 1078, top line 539         r 1079, interpolated  539
bottom  0     38, 39      blanking                     blanking              -
bottom  1     40, 41      blanking                     r 0, interpolated     0
bottom  2     42, 43      r 1, bottom line 0           r 2, interpolated     1
bottom  540   1118, 1119  r 1077, bottom line 538      r 1078, interpolated  539
bottom  541   1120, 1121  r 1079, bottom line 539      blanking              -
======  ====  ==========  ===========================  ====================  ====

The table is for Hf = 540. A top field's picture opens at the start of a pair (row 0 is the first
line of pair k = 2), and a bottom field's in the middle of one (row 0 is the second line of pair
k = 1). Counted from n = 0 it is the other way round, since n = 0 is the second line of the pair of a top
field's second input line, and the first line of the pair of a bottom field's third input line.


Video output
============

Line format
-----------

An output line lasts Lout = T/2 clocks (1,100 in service). Clocks 0 to W/2-1 are active, EAV is on
clocks W/2 and W/2+1, horizontal blanking follows, and SAV is on the last two clocks, Lout-2 and
Lout-1. The SAV announces the next line and carries its V. Each code is the four words 3FF, 000, 000,
XYZ over two clocks, on both halves of each pixel:

======  ====================  ====================
clock   ``vout_p0``           ``vout_p1``
======  ====================  ====================
a       {3FF, 3FF}            {000, 000}
a+1     {000, 000}            {XYZ, XYZ}
======  ====================  ====================

XYZ is coded as at the input, with F = 0 always and V = 0 only on the active lines. Active clock i of an
active line carries pixel 2i on ``vout_p0`` and pixel 2i+1 on ``vout_p1``. Horizontal blanking, and the
active clocks of vertical blanking lines, carry Y = 040 and C = 200.

Pixel values follow the pixel function of the specification. An original pixel is
{clip(yorig), clip(corig)} and an interpolated pixel {clip(yb), clip(cdir)}, with
clip(v) = min(1019, max(4, v)).

Pair timing
-----------

Let e0 be the ``vin_clk`` edge that captures pixel 0 of input line k. The ``vout_clk`` edge R clocks
later launches pixels 0 and 1 of the original line of pair k, with

::

   R = W/2 + 119        (1,079 in service, 143 for W = 48)

and the interpolated line starts Lout clocks after that. A pair starts for every input line, so pairs
abut. A pair that starts ends any pair still being sent. After W or T changes between fields, the output
is free from the pair of the last line in the old format until the pair of the second line in the new
format starts. When no input line starts, the output holds blanking level.

How the pairs resume after a reset is given under Resets (Output after a reset).


SPI
===

The SPI slave works in mode 0 (SCLK idles low, MOSI is sampled on the rising edge, MISO changes on the
falling edge), MSB first, with CS low for the whole frame. SCLK runs at 12.5 MHz at most, inputs settle
within 35 ns of the falling SCLK edge, and MISO settles within 35 ns of it. CS falls at least 5 ns
before the first rising edge and stays high for at least one SCLK period between frames.

=========  ============================  ==========================================
byte       write frame                   read frame
=========  ============================  ==========================================
0          {0, addr[6:0]}                {1, addr[6:0]}
1          data[15:8]                    turnaround (MOSI ignored, MISO 0)
2          data[7:0]                     data[15:8] on MISO
3          (ignored)                     data[7:0] on MISO
=========  ============================  ==========================================

A write takes effect after the 24th rising SCLK edge, when the address and data are held and a toggle
crosses into the core. The register is updated within 4 core cycles of that edge. A read drives bit 15
after the 16th falling edge, for the host to sample on the 17th rising edge. MISO is 0 at all other
times and while CS is high. Bytes after the last one of a frame are ignored. A frame cut short (CS
rises before the 24th rising edge) has no effect, and a write to a read-only or unused address is
ignored.


Registers
=========

Addresses are 7 bits and registers 16 bits. Bits not listed read 0 and ignore writes.

=======  =============  ======  ======  ===================================================
addr     name           access  reset   bits
=======  =============  ======  ======  ===================================================
0x00     ID             RO      0xDE15  constant
0x01     CONTROL        RW      0x0000  [0] CORE_RESET, 1 holds the core datapath in reset.
                                        [1] VIDEO_RESET, 1 holds the video domain in reset
0x02     FIELD_LINES    RW      540     [9:0] Hf, active lines a field (at most 540).
                                        Bit 0 is read-only 0, so a write of 541 reads 540
0x03     CONSIST        RW      2       [3:0] T, consistency threshold
0x04     MOTION         RW      2       [2:0] MSHIFT, motion shift
0x05     STATUS         RO      -       [0] core datapath in reset. [1] video domain in
                                        reset. [2] history clear flag
0x06     LINE_CYCLES    RO      0       [11:0] largest count of core cycles from a line's
                                        blended pixel x = 0 to its pixel x = W-1
0x07     FIELD_COUNT    RO      0       [15:0] fields whose last line (k = Hf+1) the core
                                        completed, wrapping
0x08     CUT_THRESHOLD  RW      0xFFFF  [15:0] scene-cut threshold of the late change (ECO).
                                        The clear flag is set at a field's end when the
                                        field's motion total >> 8 exceeds it
0x09     REVISION       RO      0x0030  [7:0] layout revision, set in Via1. 0x0030 on
                                        revision C's frozen chip and 0x0031 with the
                                        late change (revision B: 0x0020 and 0x0021)
0x0A-0F  spare          RO      0       writes ignored
others   -              RO      0       writes ignored
=======  =============  ======  ======  ===================================================

The register file is reset by ``rst_n`` only. LINE_CYCLES and FIELD_COUNT count from the last reset of
the core datapath (``rst_n`` or CORE_RESET) and read 0 while it lasts. STATUS bits [0] and [1] stay set
for as long as the domain is held in reset inside, which includes the flush handshake, and bit [1] is
seen through a synchroniser.

FIELD_LINES, CONSIST and MOTION are read by the datapath all the time, and FIELD_LINES also crosses
into the video domain without a handshake. They must be written while CONTROL holds both domains in
reset (0x0003). A change during traffic takes effect at an unspecified pixel and can disturb the
field in progress and the output frame up to the next realignment.

CUT_THRESHOLD belongs to the late change, which goes into the routed chip as an ECO. Before it, address
0x08 is spare and reads 0. The datapath reads it once a field, at the compare, so it may be written
during traffic. Its reset value 0xFFFF can never be exceeded, so the chip then behaves as without the
change. The motion total of a field is the sum of lp over the W x Hf pixels of its history lines,
restarted at line k = 0 and held at 16,777,215 instead of wrapping. It is compared when the core
completes the history write of line h = Hf-1, which is also where the clear flag is cleared, and that
line's last pixel counts. The flag is then set instead of cleared if the total is at least
256 x (CUT_THRESHOLD + 1). For example, CUT_THRESHOLD = 4 sets it after a field that sums 1,280 or more
and leaves it clear after one that sums 1,279.

REVISION tells the layouts apart. Each of its eight bits is driven by a tie-high or a tie-low cell,
chosen by a single Via1 in the layout, so a metal fix can change any bit by moving that via. The change
is an edit of Via1 and Metal1 or Metal2 alone. The late change moves bit 0's via, so it reads 0x0031 on
revision C (0x0021 on revision B). On release 1.1 (revision A) address 0x09 is spare and reads 0.


Partition ports
===============

``dei_edi`` runs on one clock. ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]`` connect directly. Every other port is registered on the partition's side, with the
input flops right at the port and the output flops right before it.

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock, core datapath reset from the chip's core reset synchroniser
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - scan (``scan_out[7:0]`` is tied to 0 in the RTL and driven by the scan chains after insertion)
   * - ``in_valid``
     - in
     - one entry this cycle. Entries come in groups of exactly three on consecutive cycles
   * - ``in_y[9:0]``, ``in_c[9:0]``
     - in
     - live pixel from port A (ignored on tail lines)
   * - ``in_pb[9:0]``
     - in
     - port B luma arriving with that pixel
   * - ``in_sol``, ``in_eol``
     - in
     - entry is the first or the last pixel of its line
   * - ``in_sof``
     - in
     - entry is on line k = 0 of a field (set on every entry of that line)
   * - ``in_fld``
     - in
     - F of the field
   * - ``in_tail[1:0]``
     - in
     - 0 for an active line, 1 for k = Hf, 2 for k = Hf+1
   * - ``in_flush``
     - in
     - one-cycle pulse after ``vin_fifo`` was flushed. The line in progress is abandoned and the
       partition waits for ``in_sol``
   * - ``cfg_consist[3:0]``
     - in
     - consistency threshold T (static)
   * - ``out_valid``
     - out
     - one interpolated pixel this cycle
   * - ``out_x[10:0]``
     - out
     - pixel index x
   * - ``out_line[9:0]``
     - out
     - live line k of the pixel's line, 0 to Hf+1
   * - ``out_tail[1:0]``, ``out_fld``, ``out_sol``, ``out_eol``
     - out
     - flags carried from the live line
   * - ``out_ydir[9:0]``, ``out_cdir[9:0]``
     - out
     - directional Y and C of the missing pixel
   * - ``out_vavg[9:0]``
     - out
     - vertical average
   * - ``out_yorig[9:0]``, ``out_corig[9:0]``
     - out
     - original pixel of line k-2 (window row L1) at x
   * - ``out_pb[9:0]``
     - out
     - port B luma for pixel x

After an entry with ``in_eol`` the partition runs 3D+2 = 23 padding shifts of its own, so the next
line's first entry must come at least 24 cycles after it. A line's W pixels leave in order of x, at
most one a cycle. Pixel x leaves only after the entry of
pixel x+3D+2 (x+23) of its line, or the line's last entry for x >= W-23, has arrived. The chip blends
every output pixel exactly 3 cycles after it leaves the partition.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - resource
     - outcome
   * - one register, SPI write and SPI read
     - A read frame returns the register's value as the core copies it, within 4 core cycles of the
       frame's 8th rising SCLK edge (the end of the address byte). A write from an earlier frame has
       always landed by then, because it lands within 4 core cycles of its 24th edge. An update that
       lands within those 4 cycles (STATUS, LINE_CYCLES and FIELD_COUNT change on their own) may or
       may not be seen, so that order is free, and a later one is not seen. The value returned is
       always one that the register held, never a mix of two.
   * - CONTROL and the reset handshake
     - Clearing a soft reset bit ends the request. The domain leaves reset when the request has ended
       and the flush handshake is complete, whichever comes last.
   * - static registers and the datapath
     - Defined only when written with both domains in reset (see Registers).
   * - history word, read and write
     - Within a line the read of a word always precedes its write. A block row's partial word is
       written in its first line (h even) and read in its second (h odd). While the clear flag is set,
       and for a word above HTOP (see Resets), the history-word read (Hold) is taken as 0, and the
       partial-word read is used as read.
   * - clear flag at a field's end (late change)
     - The set from a motion total over CUT_THRESHOLD replaces the clear in the same cycle. A reset of
       the core datapath in that cycle wins and leaves the flag set. A field cut short before line
       h = Hf-1 (new field start, flush or missing line) makes no compare and leaves the flag as it was.
       The two blanking lines after the last active line are always taken as tail lines, so a bottom
       field that lacks only its last active line is compared like a complete one.
   * - CUT_THRESHOLD, write and compare
     - The compare uses the value held in its cycle. A write that lands earlier in the field applies to
       that field, and one that lands in the same cycle or later applies to the next field.
   * - history SRAM, back-to-back accesses
     - The SRAM is never accessed in the cycle after a read, and the read data is taken exactly two
       cycles after the read.
   * - k-3 line-store SRAM
     - The read of address j precedes the write of the live pixels to address j, two cycles later in
       the same group.
   * - output buffer address
     - The offset R keeps every write of a line at least one clock ahead of the read of its address,
       and every write of the next line at least one clock after the interpolated line's read.
   * - ``vin_fifo``, ``vout_fifo``
     - Entries leave in order. Neither FIFO fills (at most 12 and 14 of 16 entries in the writer's
       count). A flush is ordered with traffic by the handshake.
   * - output frame counter
     - At the pair of a field's line k = 0 the load of 37 + F replaces the count.


Resets
======

Effects
-------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - resets
     - keeps
   * - ``rst_n`` low
     - every flop in every domain, the register file to its reset values, the SPI frame logic and
       ``armed``. Sets the clear flag.
     - SRAM contents
   * - CORE_RESET alone
     - the core datapath: ``dei_edi``, motion detector, history controller (with the motion total of
       the late change), blender, LINE_CYCLES and FIELD_COUNT. Sets the clear flag. Both FIFOs are flushed by the handshake, in which the core
       side clears its own pointers.
     - register file, video domain, SPI, the FIFO pointers and flush flops (``rst_n`` only). Output
       line and frame timing continue
   * - VIDEO_RESET alone
     - the video domain: ``vin_capture``, ``vout_buffer``, ``vout_format`` and its frame counter. Both
       FIFOs are flushed by the handshake, in which the video side clears its own pointers.
     - register file, core datapath (which abandons its line on ``in_flush``), clear flag, SPI, the
       FIFO pointers and flush flops (``rst_n`` only)
   * - SPI frame logic
     - bit count and shift register, while ``spi_cs_n`` is high or ``armed`` is clear
     - write toggle, held address and data (reset by ``rst_n`` only)

``armed`` is cleared asynchronously while ``rst_n`` is low and set while ``spi_cs_n`` is high, with the
clear dominant. In test mode the set is blocked and the frame logic is reset by ``rst_n`` alone. A frame that ``rst_n`` cuts has no effect, and if ``rst_n`` rises while CS is low the
rest of that frame is ignored. The next frame starts at the next CS fall after CS has been high.

A FIFO whose reader or writer is reset is flushed by a handshake, and neither side ever clears the
other's pointer. The requesting side stops, raises ``stop`` and waits. The other side sees ``stop``
through its synchroniser, stops, clears its own pointer and raises ``ack``. The requesting side
clears its pointer on seeing ``ack``, and when its request has ended it drops ``stop`` and leaves
reset. The other side then resumes and drops ``ack``, and a new ``stop`` waits for ``ack`` to be low.
Each side clears its pointer at least one cycle before it raises ``ack`` or drops ``stop``, and resumes
only after a further edge of the handshake. A side therefore never runs before its synchronised copy
of the other pointer has read 0 in an earlier cycle, which leaves a cycle for a pointer bit that
resolves late. Immediate assertions in both FIFOs check this.
Both clocks must run for the handshake, so a soft reset never ends while the other domain's clock is
stopped (STATUS shows it). After ``rst_n`` both sides start stopped and complete the handshake once
both clocks run, so STATUS[0] and [1] read 1 until ``vin_clk`` runs.
A read of STATUS returns the reset bits as sampled within 4 core cycles of its 8th rising SCLK edge, so
a domain that leaves reset later in that frame still reads as held.

A reset of the core datapath sets the history clear flag. It stays set until a field whose line k = 0
was processed, with no flush since, has written its last history word (line h = Hf-1). A field cut
short by a flush or by missing lines leaves it set. With the late change, a field whose motion total
exceeds CUT_THRESHOLD sets the flag at that same point instead of clearing it (see Registers), and the
core reset also clears the motion total.

A complete field writes history words 0 to L = (W-1) >> 7 of every block row. At the same point the
chip sets HTOP, the last word that complete fields have written since the flag was last set, to the
field's L when the flag was set, and to the larger of HTOP and L when it was clear. A word above HTOP
reads as 0, as under the flag, so the first complete field at a larger W reads its extra words as 0,
and the fields after it read what it wrote.

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - port
     - ``rst_n`` low
     - CORE_RESET
     - VIDEO_RESET
   * - ports A and B
     - ignored, then until the first field taken
     - ignored, then until the first field taken
     - ignored, then until the first field taken
   * - ``vout_p0``, ``vout_p1``
     - 0, then blanking until the counter is aligned
     - timing continues, active data as last buffered until the first field taken
     - 0, then blanking until the counter is aligned
   * - ``vout_clk``
     - follows ``vin_clk``
     - follows ``vin_clk``
     - follows ``vin_clk``
   * - SPI
     - frames ignored, MISO 0
     - normal
     - normal

Output after a reset
--------------------

When the video domain leaves reset (``rst_n`` or VIDEO_RESET), the chip first needs one complete input
line, from an EAV to the next EAV, to measure W and T. Until the pair of the line after that one starts,
every output clock carries blanking level (Y = 040, C = 200) and no timing codes. From then on every
input line starts a pair with its EAV and SAV codes as usual, but each output line is sent as a vertical
blanking line (V = 1, blanking level on the active clocks) until the frame counter is aligned.

The counter is aligned at the pair of line k = 0 of the first field whose last V = 1 line before
k = 0 is complete after the reset. The video input takes the same field, so from that pair on the
output is fully defined. As an example, a reset released in the middle of input line j makes line j+1
the first complete line. Pairs with codes start at line j+2, and the first field whose line k = 0 is
j+2 or later is taken.

A line is complete after the reset if the EAV that opens it is captured 20 or more ``vin_clk`` cycles
after the reset has ended (``rst_n`` high, or the write that clears the CONTROL bit landed and the
handshake complete). It is never complete if that EAV is captured while the reset is in effect, and in
between either outcome may occur.

If ``vin_clk`` is stopped while ``rst_n`` rises and starts again 100 ns or more later, as at power-up
before the video source runs, the outputs leave 0 on exactly the 8th rising ``vin_clk`` edge after the
restart. With both clocks running, that edge depends on their phases.

While the core datapath alone is in reset, the line and frame timing continue and the active clocks
show whatever the output buffer last held, until the pairs of the first field that the core takes. The
core takes a field if the first active sample of its line k = 0 is captured 20 or more ``vin_clk``
cycles after the core reset has ended, never if it comes while that reset is in effect, and either in
between. After ``rst_n`` or both soft resets, the first field taken is the first one that satisfies
both rules.

Minimum lengths
---------------

=================  ==================================================================
reset              minimum
=================  ==================================================================
``rst_n``          200 ns low
CORE_RESET         set in one SPI frame and cleared in a later one
VIDEO_RESET        set in one SPI frame and cleared in a later one
SPI frame logic    CS high for one SCLK period between frames
=================  ==================================================================

``rst_n`` asserts asynchronously in every flop, so no clock has to run while it is low. The 200 ns
cover the reset tree at the slow corner with a wide margin.

A soft reset bit stays set for at least 24 SCLK periods, 1.92 us at 12.5 MHz, and the domain stays in
reset inside until the flush handshake has completed. Counting a cycle for the phase plus two flops in
every synchroniser, and one more for metastability resolution, the handshake takes at most:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - step
     - CORE_RESET
     - VIDEO_RESET
   * - CONTROL bit into the requesting domain
     - 0
     - 4 vin
   * - request registered, accesses stopped, ``stop`` raised
     - 1 core
     - 1 vin
   * - ``stop`` through the other side's synchroniser
     - 4 vin
     - 4 core
   * - other side stops, clears its pointer, raises ``ack``
     - 1 vin
     - 1 core
   * - ``ack`` through the requesting side's synchroniser
     - 4 core
     - 4 vin
   * - requesting side clears its pointer
     - 1 core
     - 1 vin
   * - total
     - 6 core + 5 vin, 136 ns
     - 10 vin + 5 core, 192 ns

Releasing takes another 5 cycles of each clock (``stop`` falls, ``ack`` falls) before a new request can
start a handshake. Both are far shorter than one SPI frame, so a soft reset held for a frame is never
stretched in practice. The core datapath leaves reset on the first core cycle after the request ends,
and the video domain within 8 ``vin_clk`` cycles, through the CONTROL and reset synchronisers.


Test pins
=========

``test_mode`` and ``scan_en`` must be 0 in functional operation. With ``test_mode`` high the video and
SPI domains run on ``core_clk`` and the reset synchronisers are bypassed, so ``rst_n`` acts directly.
With ``test_mode`` and ``scan_en`` high, eight scan chains shift from ``pa_d[7:0]`` to
``vout_p0[7:0]`` at up to 20 MHz on ``core_clk``, one bit a chain every rising edge. Every flop's
asynchronous set and clear then follow ``rst_n`` only. The SPI ``armed`` flop is a scan flop with both,
and its set from ``spi_cs_n`` is blocked by ``test_mode``, so it shifts with CS at either level. The chains are
balanced within 10%.
