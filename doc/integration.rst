=============================
Almere-DEI integration notes
=============================

Almere-DEI is a 3,490 x 3,490 um die in IHP SG13G2 that turns 1080i60 into 1080p60. The video source
drives port A (the live field, BT.1120 4:2:2), port B (the previous field's luma) and ``vin_clk``, and
the chip sends the progressive picture two pixels a clock on ``vout_p0`` and ``vout_p1`` with the
forwarded ``vout_clk``. A host sets it up over SPI. These notes are for the board and chip teams that
take the chip over. The pins and their places are listed in the pinout document, and every behaviour
seen at the pins and registers is specified in the interface document, which these notes do not repeat.

Release 2.2 (commit ad46563, revision B) is the last release of the partition, the chip and its late
change on the 3,490 um layout below, each signed off and released from one clean ``make signoff`` (run
record "Release 2.2: the late change's slew repair, clean make signoff and release runs"). Where a
section names a release, its figures are that release's. Revision C, which main builds, keeps the
pins, floorplan, macros and die, and is neither signed off nor released; the README gives its state. The
weaknesses that remain are listed at the end.


Supplies
========

The chip has two supply pairs on 16 of its 96 pads. The core, the SRAMs and the partition run from VDD,
and the pad drivers and receivers from IOVDD. The timing was closed at 1.08 V and 125 C (slow) and at
1.32 V and -40 C (fast), with the pad ring's own views at 3.0 V and 3.6 V.

=======  =======  =====  ==================================================
net      nominal  pads   sides
=======  =======  =====  ==================================================
VDD      1.2 V    4      west 1, south 2, north 1
VSS      0 V      4      west 1, south 2, north 1
IOVDD    3.3 V    5      west 1, south 1, east 2, north 1
IOVSS    0 V      3      south 1, east 1, north 1
=======  =======  =====  ==================================================

Every supply pad must be bonded. The two core supply pairs on the south edge face the partition and the
history SRAMs, and the IO pairs sit among the switching outputs on the east and north edges and by MISO
on the south edge.

The two levels' sign-off runs give 38.2 mW for the chip without the partition and
13.7 mW for the partition, on the testbench workload's activity, so about
52 mW in all. The chip's run counts the partition as a block without power data, so the two figures add.


Clocks
======

The three functional clocks are asynchronous to each other. Nothing on the chip derives one from
another except ``vout_clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - source
     - frequency
   * - ``core_clk``
     - south edge, westmost
     - board oscillator
     - 87.5 MHz, 20 MHz at most in scan shift
   * - ``vin_clk``
     - west edge, southmost
     - video source, with ports A and B
     - 74.25 MHz
   * - ``vout_clk``
     - east edge, northmost
     - ``vin_clk`` forwarded by the chip
     - 74.25 MHz
   * - ``spi_sclk``
     - south edge
     - host, in frames only
     - 12.5 MHz at most

``vout_clk`` leaves from the root of the ``vin_clk`` tree, ahead of the output registers, so the data
trails it at the pins and the receiver captures on the next rising edge. ``vin_clk`` may be absent when
``rst_n`` rises, as at power-up before the video source runs. SCLK need not run between frames.


Reset and start-up
==================

``rst_n`` is active low and asserts asynchronously in every flop, so no clock has to run while it is low.
It must be held low for at least 200 ns. It releases through one synchroniser in each clock domain.
CONTROL.CORE_RESET and CONTROL.VIDEO_RESET reset the core datapath and the video domain alone, and each
must be set in one SPI frame and cleared in a later one. Both clocks must run while a soft reset ends,
because it waits for the FIFO flush handshake between them.

The register reset values (540 active lines a field, consistency threshold 2, motion shift 2) suit
1080i, so in service the chip needs no programming at all. A start-up that changes a setting looks as
follows:

1. Hold ``rst_n`` low for 200 ns or more, then release it.
2. Write CONTROL = 0x0003 to hold both domains in reset.
3. Write FIELD_LINES, CONSIST and MOTION. These are static and are defined only when written with both
   domains in reset.
4. Write CONTROL = 0x0000.
5. Read STATUS until bits [1:0] read 0.

The output carries blanking level until the chip has measured one whole input line, then vertical
blanking lines until its frame counter is aligned at the first whole field after the reset. From that
field on the output is fully defined (interface document, Output after a reset).


SPI programming
===============

The host talks to the chip in SPI mode 0, MSB first, in frames of four bytes with ``spi_cs_n`` low for
the whole frame and high for at least one SCLK period between frames. The first byte holds the read bit
and a 7-bit address, and the next two carry the 16-bit data. As an example, the write of CONTROL =
0x0003 is the bytes 0x01, 0x00, 0x03 and one byte that is ignored. The read of STATUS sends 0x85, and the
chip returns the data in bytes 2 and 3 after a turnaround byte. A write lands within 4 core cycles of
the frame's 24th rising SCLK edge.

.. list-table::
   :header-rows: 1

   * - register
     - address
     - use
   * - ID
     - 0x00
     - reads 0xDE15, to check the SPI link after reset
   * - CONTROL
     - 0x01
     - soft resets of the core datapath and the video domain
   * - FIELD_LINES, CONSIST, MOTION
     - 0x02 to 0x04
     - static settings, written only with both domains in reset
   * - STATUS
     - 0x05
     - domains in reset and the history clear flag
   * - LINE_CYCLES, FIELD_COUNT
     - 0x06, 0x07
     - line time in core cycles and completed fields, to see that the video runs
   * - CUT_THRESHOLD
     - 0x08
     - scene-cut threshold of the late change
   * - REVISION
     - 0x09
     - layout revision, set in metal
   * - spare
     - 0x0A to 0x0F
     - reserved

The full register map, with every bit and the order of requests that meet on one register, is in the
interface document (Registers, Where requests meet).


Port timing at the pins
=======================

The board must meet the input budgets, and the chip meets the output windows at its pins with the
board's loads of 8 pF on the video outputs and ``vout_clk`` and 10 pF on MISO. Inputs are timed with a
1 ns transition.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - required
     - measured at sign-off
   * - ``pa_d``, ``pb_d``
     - rising ``vin_clk``
     - input changes 1.5 to 7.0 ns after the edge
     - met
   * - ``vout_p0``, ``vout_p1``
     - rising ``vout_clk``
     - output changes 1.0 to 6.5 ns after the edge
     - 3.00 to 5.82 ns (slow), 1.15 to 2.51 ns (fast)
   * - ``spi_cs_n``, ``spi_mosi``
     - falling ``spi_sclk``
     - input settles within 35 ns
     - met
   * - ``spi_miso``
     - falling ``spi_sclk``
     - output settles within 35 ns
     - met

Note that the fast corner leaves only 0.15 ns of the output window's lower margin, so a board that adds
skew between ``vout_clk`` and the data lines eats into it directly. The output window figures come from
the chip flow's output window check on sign-off's parasitics.


Scan
====

Every flop of both levels is a scan flop. Eight chains run from ``pa_d[i]`` to ``vout_p0[i]`` (i = 0 to
7), each passing once through the partition, with 24 lockup latches where a chain crosses between clock
trees. The chains hold 956 to 967 flops each.

To shift, the tester holds ``test_mode`` and ``scan_en`` high and clocks ``core_clk`` at 20 MHz at most,
one bit a chain every rising edge. With ``test_mode`` high the video and SPI domains run on
``core_clk`` and ``rst_n`` reaches every flop directly, so it must be held high through shift and
capture. Capture is a ``core_clk`` pulse with ``scan_en`` low and ``test_mode`` still high. In
functional operation both pins must be tied low on the board.

No test patterns are generated for the chip. The chains have been checked by the project's shift
simulation on the routed netlists of both levels, in which every bit shifts through every chain.

With the late change (release 1.1), its 40 new registers are scan flops too, behind clock gates whose
test input takes ``scan_en`` like the frozen ones. They form one segment of chain 1, between
``u_reg_file/line_cycles[4]`` and ``line_cycles[5]`` at (1,925, 1,179) um, the frozen flop nearest them
whose chain successor shares its clock edge, so no lockup latch is added. The new flops lie beside the
history controller, within x = 1,832 to 1,973 um and y = 1,126 to 1,251 um. The chains then hold:

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flops, frozen chip
     - 966
     - 964
     - 956
     - 960
     - 956
     - 956
     - 966
     - 967
   * - flops, late change
     - 966
     - 1,004
     - 956
     - 960
     - 956
     - 956
     - 966
     - 967

The longest chain is 4.8% longer than the shortest, and the scan inputs and outputs are unchanged.


Results of the chip
===================

The chip's figures come from its sign-off on the GDS with both levels' metal fill, on the 3,490 um layout
of commit 3951945 (run record "The chip rebuilt on the 48% outline"), and the partition's from its passing
sign-off on its filled GDS at commit dbb5404. Both modes were timed at every corner with extracted
parasitics (max RC at the slow corner, min RC at the fast one) and 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - figure
     - chip
     - partition
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 28 checks
   * - setup slack, func, slow
     - +0.276 ns (``vout_p0[7]``, the output window's late end); +0.600 ns between registers
     - +0.701 ns
   * - hold slack, func, slow / fast
     - +0.175 / +0.064 ns
     - +0.184 / +0.065 ns
   * - static IR drop
     - 0.20% on VDD, 0.18% on VSS (budget 2%)
     - 0.037% (budget 1%)
   * - scan chains
     - 8 chains of 956 to 967 flops (1.1% apart), shift simulation passes
     - one pass of every chain
   * - LVS
     - 26 of 26 items
     - clean

Flat timing over both routed levels, with the partition's netlist in place of its timing model and each
level's sign-off parasitics, passes in both modes at both corners: +0.276 ns of setup and +0.175 ns of
hold at func slow, +0.064 ns of hold at func fast, +0.054 ns at shift fast. core_clk insertion is 2.882 ns
and skew 0.416 ns over 6,751 flops.


Hand-off views
==============

``make handoff`` writes the views of the frozen chip into ``build/handoff/almere_dei`` and the
partition's into ``build/handoff/dei_edi``, from the routed databases. They are build products and are
not kept in the repository. ``make handoff-eco`` writes the same chip views from the late change's
routed database into ``build/handoff/almere_dei_eco``. ``HANDOFF_OUT`` names another output folder, and
``CHIP_DIR``, ``ECO_DIR`` and ``EDI_BUILD`` another build to read.

.. list-table::
   :header-rows: 1

   * - view
     - chip
     - partition
   * - GDS
     - final layout with the seal ring and fill
     - routed layout
   * - LEF
     - abstract with the 80 signal pins on Metal5 and the 16 supply pads' pins on TopMetal2
     - abstract as the chip flow reads it
   * - Liberty
     - timing models at the slow and fast corners, functional mode
     - timing models at the slow, typical and fast corners
   * - netlist
     - Verilog without fill cells
     - Verilog with its fill cells
   * - SPEF
     - one extraction at each of the slow and fast corners
     - one extraction at each of the slow, typical and fast corners
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Each corner's SPEF is extracted in a session of its own, in the same way as sign-off extracts it. The
kit's extraction rules hold a single process corner, so the capacitance unit of that extraction is scaled
to 1.12 pF at the slow corner (max RC) and 0.88 pF at the fast corner (min RC). Every corner's timing
model is written from its own SPEF. On the release 1.0 build, every hand-off SPEF equals sign-off's
parasitics of its level and corner line for line, once the escaped slashes in net names are read as
plain ones. Before, the slow and fast SPEF were one unscaled extraction. The models' arcs then moved by
up to 0.20 ns at the chip (clock to ``vout_p0[7]``, slow) and 0.18 ns at the partition (``rst_n`` setup,
slow). ``make handoff-compare`` compares the SPEF with sign-off's and prints the chip models' slack at the
ports against sign-off's flat timing.

When a chip SPEF is read back, two nets of a cloned clock gate in the output format
(``clone_1_u_vout_format/_1252_`` and ``clonenet_1_u_vout_format/_0622_``) are not found, because their
names hold a slash that is no hierarchy, and the timer estimates them. Sign-off extracts its own
parasitics and is not affected. The timing models carry the functional mode only, and the scan paths
are timed from the SDC of the shift mode with the netlist and SPEF.

Chip timing models
------------------

Each corner's chip model is written by ``write_timing_model`` from the routed chip with its functional
constraints and that corner's SPEF. The command leaves every derate out, so we write two models in the
same session and take arcs from each. The first holds the clock-to-output arcs and the clock latency
without derates, and a board applies its own 5% to them as to any macro. For the second, every cell and
wire delay is annotated from the session's own SDF, the min analysis' delays times 0.95 and the max
analysis' times 1.05, and the derates are set to 1. The setup, hold, recovery and removal arcs come from
this one, so the input checks carry sign-off's on-chip variation. The session stops unless every port
path has the same slack on the annotated delays as with the derates, to 1 ps.

The forwarded clock appears in the model as an arc from ``vin_clk`` to the ``vout_clk`` pin, which gives
its latency for the pin's load (6.59 ns at the slow corner with 8 pF). ``write_timing_model`` cannot
write output arcs against a clock generated on an output pin, so the board defines ``vout_clk`` on the
model's pin as the chip's constraints define it on the port. The video outputs are then timed against
the next rising edge of ``vout_clk``, as at sign-off. Paths to the scan data pins are left out of the model, because
none of them captures in functional mode. The multicycle path from ``spi_cs_n`` to the MISO shift
register names inner pins. Those registers are the only ones that capture ``spi_cs_n`` on the falling
SCLK edge, so the board applies it at the model's pin:

.. code-block:: tcl

   set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]
   set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]

``make handoff-correlation`` times each model on a board netlist whose ports are the model's pins, with
the chip's functional constraints less their lines on inner pins and cells, and with the lines above. It
compares each port's worst setup and hold slack with sign-off's flat timing of the same level and
corner, leaving out sign-off's paths to inner pins that an exception names. It fails when a group has no
port with both figures or when a port differs by more than the group's tolerance. On release 2.0's
clean build (``runs/30_release_2v0.rst``; ns). On release 2.1's clean build (``runs/31_release_2v1.rst``)
every group is again within its tolerance, with a largest difference of +0.127 ns at the same port
(``vout_p0[7]``, hold, slow corner), at the chip and at the late change. Release 2.2's chip is release
2.1's; its late change's models, from a build whose database equals the clean run's, give the same
largest difference (``runs/32_release_2v2.rst``). The table is release 2.1's:

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - setup, model / sign-off
     - hold, model / sign-off
     - largest difference
     - tolerance
   * - slow
     - ``pa_d``, ``pb_d``
     - +4.492 / +4.492
     - +0.125 / +0.125
     - 0.000
     - 0.01
   * - slow
     - ``vout_p0``, ``vout_p1``
     - +0.318 / +0.350
     - +2.119 / +2.152
     - +0.126 (``vout_p0[7]``, hold)
     - 0.15
   * - slow
     - ``spi_*``
     - +3.356 / +3.356
     - +37.586 / +37.586
     - +0.029 (``spi_miso``, hold)
     - 0.05
   * - fast
     - ``pa_d``, ``pb_d``
     - +5.054 / +5.055
     - +0.818 / +0.818
     - 0.000
     - 0.01
   * - fast
     - ``vout_p0``, ``vout_p1``
     - +3.535 / +3.547
     - +0.178 / +0.191
     - +0.043 (``vout_p0[7]``, hold)
     - 0.15
   * - fast
     - ``spi_*``
     - +3.758 / +3.758
     - +38.933 / +38.933
     - +0.017 (``spi_miso``, hold)
     - 0.05

On release 1.1's build the largest difference was +0.129 ns, at the same port.
The late change's models give the same differences to 1 ps, at some ports of the same groups. Two gaps remain at the outputs:

* Inside the chip, the launch of each video output and ``vout_clk`` share the ``vin_clk`` pad and clock
  mux. Sign-off gives back the difference of their late and early delays (36 ps at the slow corner), and
  a board cannot, because the model's paths part at its ``vin_clk`` pin. The video outputs therefore
  read up to 32 ps (slow) and 12 ps (fast) less slack than at sign-off.
* A clock-to-output arc holds a single delay, that of the max analysis, and the board's early derate
  scales it for hold. Sign-off takes the min analysis' delays instead, which are shorter where a cell's
  output slew differs between the two analyses. At ``vout_p0[7]`` the scan-out select ``u_scan_out_7``
  took 0.259 ns in the min analysis and 0.417 ns in the max one (slow, release 1.1's build), so the model reads more hold slack
  there than sign-off (0.129 ns on release 1.1's build, 0.126 ns on release 2.0's). Note that no group's worst hold slack is above sign-off's.

The bound on ``rst_n``, a maximum delay that ignores clock latency, cannot be held in the model, and
the ``rst_n`` arcs were not compared.


Known limits and unchecked items
================================

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - standard-cell Liberty revision
     - +0.014 ns hold in scan shift at the fast corner
     - both levels are built and signed off on the flow platform's revision 0.1.3; flat timing on the
       kit's revision 0.1.4 passes on the released layout with +0.199 ns setup and +0.033 ns hold in
       functional mode and +0.014 ns hold in scan shift, less margin than on the platform's views
   * - antenna rule at the partition's inputs and the output pads
     - 18 gates at ratios of 200 to 218.7 (limit 200), all in the partition's cell, none over 220
     - their LEFs carry no antenna values, so sign-off does not see them; the figure is from the kit's
       deck made stricter, run for 177 minutes on the released chip GDS; whether the gates' nets cross
       the partition's edge was not traced
   * - the kit's extra DRC rules, and TM2.bR
     - run by ``make kit-drc`` and ``make kit-drc-eco`` on the whole chip GDS (``runs/37_kit_rules.rst``)
     - sign-off leaves the extra deck out at this size, and the kit's main deck finds no pair of TM2.bR;
       an own script measures that rule
   * - ``Pad.fR``
     - 1,117 markers
     - where the kit's bond pads meet their I/O cells, noted and not counted by sign-off
   * - SRAM contents
     - not checked
     - the kit's SRAMs are black boxes to DRC and LVS
   * - test patterns
     - none
     - the chains are checked by shift simulation only
   * - partition timing views read by the chip's sign-off
     - arcs up to 0.18 ns (slow) and 0.08 ns (fast) from those of the corner's RC
     - the partition flow writes them on its unscaled extraction at every corner; timed flat with the
       hand-off's corner views instead, no path group's worst slack moved by 10 ps, and the worst hold
       through the partition at fast fell from +0.24 to +0.20 ns


Late change
===========

The late change adds a motion total per field that sets the history clear flag on a scene cut. Its
threshold register CUT_THRESHOLD sits at address 0x08 and resets to 0xFFFF, at which the flag is never
set, so the chip behaves as the frozen one until the host writes a lower value. To clear on fields whose
mean motion exceeds 8 at 1080i, write 32,400 (the specification, Late change, gives the law and the
outcomes where the compare meets a reset or a register write).

It went into the routed database of the 3,490 um chip as an ECO (run record "The late change on the
rebuilt chip", and again by the clean ``make signoff`` of release 1.0). Die, pads, macros, the partition
and every frozen standard cell are where they were. Release 1.1 changes only the late change: its new
registers are scan flops (see Scan), and the history controller's assertion is corrected (see below).
Its build on release 1.0's routed chip added 519 cells and moved, resized or removed none of the 14,770
frozen ones (run record "Late change with scan, on the released chip"), and the clean ``make signoff``
of release 1.1 built the same layout byte for byte (run record "Clean make signoff, and release 1.1"). The added cells are the new
logic, taps that buffer the new loads on frozen nets, clock buffers, repair buffers and antenna diodes.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen chip (release 1.0)
     - late change, release 1.0
     - late change, release 1.1
   * - verdict
     - SIGNOFF PASS, 31 checks, and at its release
     - SIGNOFF PASS, 32 checks, and at its release
     - SIGNOFF PASS in the clean run; release run passed on a build of the same layout, open on the clean build's files
   * - setup slack, func, slow
     - +0.265 ns
     - +0.265 ns
     - +0.265 ns
   * - hold slack, func, slow / fast; shift, fast
     - +0.168 / +0.064 ns; +0.050 ns
     - +0.168 / +0.076 ns; +0.062 ns
     - +0.168 / +0.076 ns; +0.063 ns
   * - core_clk insertion and skew, flat
     - 2.945 / 0.478 ns
     - 2.958 / 0.470 ns
     - 2.960 / 0.473 ns
   * - static IR drop
     - 0.20%
     - 0.20%
     - 0.20%
   * - power, typical, workload
     - 38.2 mW
     - 38.2 mW
     - 38.2 mW
   * - scan chains
     - 956 to 967 flops
     - the same chains; the 40 new registers are on no chain
     - 956 to 1,004 flops, the 40 new registers in chain 1
   * - LVS
     - 26 of 26 items
     - 26 of 26 items
     - 26 of 26 items

In release 1.0 the 40 new registers (``motion_total``, ``cfg_cut_threshold``) were plain flops outside the
scan chains, so test patterns could not reach the new logic. In release 1.1 they shift with the rest of
chain 1.

Their two clock gates hang on a branch of the history registers' tree whose arrival lies about 0.3 ns
before the leaves', so the new registers are clocked with the frozen flops (flat skew 0.473 ns on release
1.1's build).

Line widths of 8 modulo 128
---------------------------

Both chips work at every allowed width, including W = 264, 648, 1,032, 1,416 and 1,800, where a line's
last history word holds one block.
