========================
Almere-DEI design review
========================

The architecture plan was reviewed against the requirements before any design work, by working
concrete cases through it. Each row below gives a failing case that was shown, its severity, the fix
now in the specification as built, and the testbench run or flow step that covers it. Rows O1 to B5
are the findings of the design review. Rows R1 to R4 are further cases found by reading the plan
against the requirements while writing the specification. Rows S1 to S9 are findings of a review of
the routed levels' results, rows V1 to V5 of a review of the plan for revision B, and rows W1 to W5 of
a review of the plan for revision C. No requirement was eased.

Testbench runs are named by their ``+test`` plusarg: ``workload``, ``pictures``, ``spi``,
``reset_core``, ``reset_video``, ``reset_chip``, ``cut_field``, ``video_after_core``,
``reset_sweep_a``, ``reset_sweep_b``, ``frame_wrap`` and ``clock_stop``. Every run compares the output
bit for bit with the reference model, and all twelve pass. Flow figures are at placement with ideal clocks. A status of
"open" means that the covering run or check has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - O1
     - Port B pixel x arrives with live pixel x, but x is interpolated only once pixel x+23 is in the
       window, so port B reached the blender about 28 pixels early and a still picture measured
       motion everywhere.
     - medium
     - Port B enters the partition with the live line and shifts beside the live row's taps to the
       window centre.
     - ``workload`` and ``pictures``, with a static picture and a weave check
     - pass
   * - O2
     - With port A at 74.25 MHz about one core cycle in 6.6 has no live pixel, so a word's three
       pixels could enter over six cycles and be blended at cycle 16.
     - high
     - The core takes three entries at a time, only when three are there, and the later stages
       advance on a valid bit without stalling.
     - the latency assertions in every run: 10 cycles from a line-store read to the partition
       outputs in ``dei_edi``, then exactly 3 to the blend at the chip
     - pass
   * - O3
     - At cycle 6 the range check for x = 100, d = -7 needed line k-2 at pixel 93, but the taps then
       spanned 94 to 112.
     - medium
     - Every window value that pixel x needs is taken when x is at the centre and carried down the
       pipeline.
     - ``pictures``, with steep edges at which the extreme directions (-7 and +7) are chosen
     - pass
   * - O4
     - A block's first line ends about 2,593 cycles before its second, so 240 partial motions and
       15 history words (about 1,900 flops) had to wait in flops that the estimate lacked.
     - medium
     - Partial motions go to 15 spare history words and the second line reads both again (45
       accesses a line, 4,065 of 4,096 words).
     - the model comparison over several fields
     - pass
   * - O5
     - Rows 1,077 to 1,079 need live lines k = 540 and 541, which fall on port A's vertical
       blanking, so a field's last three rows were never made.
     - high
     - The core runs two tail lines on the next two blanking lines, takes the absent lines from
       line Hf-1 by the edge rule, and port B carries its lines then.
     - ``pictures``, ``cut_field`` and ``frame_wrap``, every output row, the last three of a field
       included
     - pass
   * - L1
     - An SPI reset synchroniser clocked by the idle SCLK released on the frame's second rising edge,
       and the first write after reset was lost.
     - high
     - The frame logic is held in reset while CS is high or ``rst_n`` is low, with no synchroniser
       (completed by R1).
     - ``spi``, with a write and a read in the first frame after each reset
     - pass
   * - L2
     - Frames opened at each field's first line alternated between 1,126 and 1,124 lines and showed
       the bottom field's line 0 on row 0.
     - high
     - ``vout_format`` counts 1,125-line frames without restarting at a field, so a bottom field's
       picture opens in the middle of a pair.
     - ``pictures``, ``cut_field`` and ``frame_wrap``, frame length and every output row
     - pass
   * - L3
     - A registered ``scan_en`` inside ``dei_edi`` lagged one cycle, so the partition's flops shifted
       on the capture edge, and the copy itself sat in a chain.
     - high
     - Only data ports are registered. ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan
       ports connect directly.
     - the ports as built, and a scan shift simulation through all eight chains on the routed netlist
     - pass (``make scan-shift`` on the routed netlists)
   * - L4
     - A video soft reset cleared only the write pointer, whose Gray copy changed four bits at once,
       and the core read twelve stale entries with their line flags.
     - medium
     - Both FIFOs are flushed on a reset of either side, by the handshake of R2, and the writer
       drops input until the next field.
     - ``reset_core`` and ``reset_video``
     - pass
   * - L5
     - After reset the first field read the history SRAMs' power-up contents (X in a four-state
       simulation) and the recursion wrote them back for good.
     - medium
     - History-word reads are taken as 0 while the clear flag is set (completed by R4).
     - ``video_after_core`` and ``reset_core``, and a four-state reset simulation
     - pass (``make reset-x``)
   * - B1
     - The largest slow-corner capacitance limit of an output pad is 2.63 pF, so all 42 outputs
       failed against the board's 8 pF and 10 pF.
     - high
     - ``sg13g2_IOPadOut16mA``, whose tables reach 15 pF, with each output pad listed under
       ``[[timing.macro_pin]]`` and held to the tables' range.
     - sign-off ``electrical`` check, both modes, which needs the routed chip
     - pass (chip sign-off, run record "Chip ECO rounds and sign-off")
   * - B2
     - The north row gave 78.5 um for two 40 um gaps, and OB3's region 385 um for a 385.37 um macro.
     - medium
     - Places derived from the LEF sizes, leaving 40 um between the north-row SRAMs and 57.5 um
       between OB2 and OB3.
     - the floorplan as built, the CI floorplan check, sign-off ``macros`` check of the chip
     - pass (CI floorplan check, chip sign-off ``macros``)
   * - B3
     - A 200 um history channel left 120 um between halos (about 94,000 um2), less than the
       first-line storage alone and no room for the 200 um area of the late change.
     - medium to high
     - HIST1 moves up to open a 360 um channel, and the storage moves into spare SRAM words (O4).
     - the chip floorplan, placement density of the chip, placement run of the late change
     - channel built, late change planned
   * - B4
     - In scan shift ``core_clk`` reaches the north-east through the test muxes, about 5.6 mm from
       the pad (near 4 ns), and each chain crosses between clock trees twice with about 1 ns of skew.
     - medium
     - Insertion and skew are measured over functional ``core_clk`` sinks in ``func``, and a lockup
       latch sits at every chain crossing between trees (24 at the chip).
     - the chip's stitching, the clock insertion and skew script in ``func``, sign-off hold in
       ``shift``
     - pass: 24 latches, shift hold met at sign-off; insertion 3.049 ns and skew 0.474 ns in ``func``
       (``make clock-insertion``)
   * - B5
     - Correlator, selector and window (about 18,500 cells) were packed into the 784 um square at
       67%, against 48% for the chip.
     - medium
     - The partition's logic is spread over all its free rows, including a strip about 190 um wide
       east of the line stores, by routability-driven placement at a target density of 0.6.
     - placement density and global-route overflow of the partition
     - pass: 45% of the free rows, utilisation 64.1%, no global-route overflow once routed
   * - R1
     - When ``rst_n`` rose while CS was low, the SPI frame logic left reset in the middle of a frame
       and took the remaining bits as a new one, so a data byte could be decoded as a command and
       write the wrong register.
     - high
     - A flag ``armed``, cleared by ``rst_n`` low and set while CS is high, holds the frame logic in
       reset until CS has been high, so a frame cut by ``rst_n`` is ignored.
     - ``spi``, with ``rst_n`` asserted in the middle of a frame
     - pass
   * - R2
     - A reset of one domain cleared the other domain's FIFO pointer asynchronously, so a release
       near the other clock's edge could leave that pointer and its Gray copy out of step, and the
       running side would read or overwrite entries.
     - high
     - Flush by a stop/ack handshake in which each side clears only its own pointer, synchronously.
     - ``reset_core``, ``reset_video``, ``reset_sweep_a`` and ``reset_sweep_b``, and a four-state
       reset simulation
     - pass (``make reset-x``)
   * - R3
     - The output frame counter never restarts at fields, so after any break in the input field
       sequence (a video reset, an upstream source change) the output frames stayed misaligned with
       the picture for good.
     - high
     - At the pair of a field's line k = 0 the counter must equal 37 + F, and is loaded with it if it
       does not.
     - ``cut_field`` and ``frame_wrap``
     - pass
   * - R4
     - A video reset during the first field after a core reset flushed the rest of that field, but
       the zero reads ended with it, so the next field read history words that were never written.
     - medium
     - The clear flag stays set until a complete field has written its last history word.
     - ``video_after_core``
     - pass


Second review of the plan's changes
===================================

The changes made for rows R1 to R4 were reviewed again in the same way. Each case was first run as a
test or an assertion against the design as it stood. Where that passed, the design was left alone and
the test or assertion was kept.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R5
     - After a flush with ``vin_clk`` stopped and the pointers at 9, a side could see ``ack`` or the
       fall of ``stop`` before its synchronised copy of the other pointer reads 0, and then count
       stale entries.
     - medium
     - None needed. Each side clears its pointer a cycle before it raises ``ack`` or drops ``stop``,
       and resumes only after a further handshake edge, so the copy reads 0 a cycle before any
       access. The RTL cannot put ``ack`` ahead of the pointer, because it has no metastability.
     - ``clock_stop``, now with ``vin_clk`` stopped in mid-line across CORE_RESET with both FIFOs
       holding entries, and an assertion on each side of both FIFOs (it fires when a side resumes
       a cycle early)
     - pass
   * - R6
     - The reset table said that each soft reset resets one side of each FIFO, against the rule that
       a side only ever clears its own pointer through the handshake.
     - low
     - The pointers and flush flops see ``rst_n`` only, and the table now says the soft resets flush
       both FIFOs by the handshake.
     - interface document, Resets
     - pass
   * - R7
     - In test mode the SPI ``armed`` flop was still set from ``spi_cs_n``, so with CS high it could
       not shift. The frame logic already took ``rst_n`` alone in test mode.
     - medium
     - ``test_mode`` blocks the set, so only ``rst_n`` acts on the flop, which stays a scan flop.
     - an assertion in the SPI slave, run in ``spi``'s test-mode phase (failed before the fix)
     - pass
   * - R8
     - With Hf odd the last block row has only its first line, so its history words are never
       written and the clear flag has no good outcome.
     - medium
     - FIELD_LINES bit 0 is read-only 0, so Hf is even.
     - ``spi``, where writes of odd values read back even (failed before the fix)
     - pass
   * - R9
     - The documents said every history read is taken as 0 while the clear flag is set, but only the
       history-word read (Hold) is, not the spare partial-word read.
     - low
     - The documents now name the history-word read only.
     - specification, Clear flag
     - pass
   * - R10
     - The priority of a set of the clear flag over a clear in the same cycle was not stated.
     - low
     - A set wins. The core reset sets the flag through its asynchronous reset, so the RTL already
       does so, and the late change must keep that order.
     - specification, Clear flag
     - pass
   * - S1
     - The chip's closure rests on ECO rounds two to six, which name cells of one database and read a
       sign-off run's parasitics, so ``make signoff`` from a clean checkout would not repeat it.
     - high
     - Each round's fix moved into the stage where its cause lies (scan-input selects at stitching,
       macro output buffers at placement and global route, the SCLK inverter, dummy loads and far
       registers in the clock tree stage), and ``eco.tcl`` is one scripted round, run twice, that finds
       its work in its own reports. It reads the flow's extraction with sign-off's corner scaling, which
       the rounds had lacked: the unscaled extraction read up to 0.67 ns more setup slack than sign-off.
     - run records "The flow's extraction against sign-off's", "The chip rebuilt on the 48% outline",
       "Sign-off from a clean checkout" and "Second clean make signoff, and release 1.0": one clean
       ``make signoff`` of e6b38a6 rebuilt both levels and the late change with no stage run by hand,
       and gave SIGNOFF PASS at all three, with the project's checks passing; its layouts equal the first
       clean run's, and ``signoff run --release`` passed at each level
     - pass
   * - S2
     - Eighteen 800 um windows held under 25% of metal and fill, the worst over the partition (Metal2
       12.9%), since the partition's GDS had no fill and the kit's grid of squares missed its gaps.
     - high
     - The partition gets fill of its own before the chip merges it, and the chip a second pass
       (the project's fill script).
     - chip sign-off DRC, run record "Metal fill of the partition, and the chip's density windows"
     - pass (lowest window 34.6%)
   * - S3
     - Flat timing read -0.050 ns setup and -0.001 ns hold on two chip paths that the chip's own
       sign-off reads at +0.081 and +0.045 ns.
     - medium
     - Flat timing read the kit's later standard-cell Liberty, whose pin capacitance ranges differ from
       the flow platform's views that both levels and sign-off use. It now reads the platform's views and
       equals the chip's sign-off on both paths.
     - ``make flat-timing`` (runs/16)
     - pass
   * - S4
     - Flat utilisation on the routed levels is 51.2% against 48%, since the core was sized from an
       estimate before synthesis.
     - medium
     - The chip is laid out again on a 3,490 um die (the goal's limit) with a 2,789 um core, the
       plan's places scaled with it; hold buffers fell by 10,000 um2 with the shorter core tree.
     - ``make utilisation`` on the routed levels: 47.8%
     - pass
   * - S5
     - core_clk insertion is 3.021 ns (3.049 ns before flat timing read the platform's cell views), over the 3.0 ns at which the plan moves the floorplan.
     - medium
     - The tree stage now places the far registers' buffers, the dummy loads and the SCLK inverter
       before the latency balance, which counts them; the trunk's points scale with the core. Double
       width and spacing on the trunk was tried and left out (the ECO stage's router broke seven
       trunk nets). Insertion 2.882 ns, skew 0.416 ns on the rebuilt chip, and 2.945 ns, 0.478 ns on
       the layout that the clean ``make signoff`` builds and that was released.
     - ``make clock-insertion`` (run record "The chip rebuilt on the 48% outline")
     - pass
   * - S6
     - The partition's abstract and the output pads carry no antenna values, so nets across the
       partition's edge and into pads are not checked by ``check_antennas`` or sign-off.
     - medium
     - A diode beside each partition input and each gate that a partition output drives, placed by
       query before global routing; the kit's antenna deck in its stricter form on the chip's GDS
       (``make strict-antenna``).
     - the stricter deck on the first layout (runs/17): 30 gates between 200 and 219; on the released
       layout (run record "Second clean make signoff, and release 1.0"): 18 gates, all in the
       partition's cell, up to 218.7, none over 220, none with a diode
     - pass at the 220 that sign-off's notes for the kit allow; 18 gates over 200 listed
   * - S7
     - The open items listed a miss (locked cell counts) that is a ceiling at twice the estimates.
     - low
     - The row is removed; the README gives the estimates beside the counts.
     - ``signoff/pending``
     - pass
   * - S8
     - Mutants survived at both levels.
     - medium
     - Two partition survivors now have tests (held output pair, a wider line), and a bench of the
       partition at its own ports catches a third (``out_tail[0]``, which the chip reads only as
       ``== 2``). Six change nothing at the ports under the specification's clocks and resets.
     - run records "Mutant survivors after the ECO rounds" and "Partition bench, the kit's cell views
       and the stricter antenna deck on the 3,490 um layout"
     - pass (29 of 30 at the partition), six listed
   * - S9
     - This table and the run list still read "planned" for runs that had been made.
     - low
     - Brought to the current runs.
     - this table
     - pass


Review of revision B
====================

The plan for revision B (spare cells, the REVISION register, antenna diodes at the line-store inputs and
the corrected timing views) was reviewed against the requirements and sign-off's checks in the same way.
The covering runs are revision B's clean runs and release runs (``runs/30_release_2v0.rst`` for release
2.0, ``runs/31_release_2v1.rst`` for release 2.1, which adds the partition's two antenna rules to the
chip).

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - V1
     - Spare flops with their clock pins tied low are unclocked registers. The partition's 32 and the
       chip's 20 would fail sign-off's ``constrained`` check, and a later metal fix would have to hang
       one more sink on a balanced clock leaf that is already at its fanout limit.
     - high
     - The clock pins of the spare flops and clock gates, and the latches' GATE_N, join the core clock
       before the tree is built, so the tree balances them. The flops sit on the nearest chain with D
       tied low.
     - sign-off's ``constrained`` and ``electrical`` checks at both levels, and the scan shift through
       every chain
     - closed: ``constrained`` and ``electrical`` pass in the release runs of both levels, and every bit
       shifts through every chain (962 to 973 flops a chain, spare flops included)
   * - V2
     - A revision bit could not be changed in metal alone. The tie of the other value had no net, so
       placement could put it anywhere and the router chose its own Metal2 path, and the late change's
       reroute of changed nets would have changed the value by rerouting.
     - medium
     - Each bit's tie-high and tie-low cells are abutted and fixed under a fixed Metal2 strap, and one
       Via1 selects the value. The late change sets bit 0 by moving that via, in a step of its own
       after the reroute.
     - the script that checks the via edit (only Via1, Metal1 and Metal2 changed in bit 0's area), and
       the bench's read of 0x09 on the late change's netlist
     - closed: the via-edit check passes on the clean run's via stage (one Via1 moved, in bit 0) and
       failed on a changed copy; the netlist simulations read 0x20 at the chip and 0x21 at the late
       change in their release runs
   * - V3
     - The line-store SRAM's LEF gives its inputs no gate area, so the router and sign-off's antenna
       check compute no ratio there, and a rebuilt partition would bring back the 12 gates that the
       stricter antenna deck marked inside the line stores.
     - medium
     - An antenna diode beside every line-store input that a signal drives, and the six standard-cell
       gates marked on revision A fixed at their traced cause.
     - the stricter antenna deck on revision B's chip and late-change GDS at release, with no gate above
       200
     - closed at the chip: on release 2.1 (``runs/31_release_2v1.rst``) the chip has the partition's two
       rules too (a diode at each signal-driven SRAM input, and at each gate within 5% of its limit), and
       the stricter deck marks no gate on its GDS, where release 2.0's had 4 at 200.3 and 200.4;
       none on the late change's GDS either
   * - V4
     - The ``revision_tie`` wrappers drive constants by design, so their toggle coverage would be 0%
       and fail CI as soon as revision B lands.
     - medium
     - The wrapper is excluded from coverage with that reason, and the bench checks the value at 0x09.
       Sign-off's coverage counts lines and branches, and the wrapper has neither, so no exclusion is
       needed (one that matches no point fails); the configuration says so.
     - the coverage check in CI
     - closed: the chip's and the late change's coverage pass with the wrappers
   * - V5
     - A cluster could not build a register as the design builds them. An SPI-written control bit is a
       register behind a clock gate, a bit that joins a chain next to another clock tree needs a lockup
       latch, and the first cluster held neither.
     - medium
     - One clock gate and one lockup latch in each cluster, which now holds 21 cells.
     - the list of spares that the flow writes from each level's routed database, compared with the
       cluster contents
     - closed: the spare list passes at the partition (16 clusters, 432 cells), the chip (10 clusters,
       270 cells, REVISION 0x20) and the late change (REVISION 0x21)


Review of revision C
====================

The plan for revision C (grid electromigration, the core clock's insertion, the reset trees, long wires,
hold margin on the kit's newer Liberty, and the area that they share) was reviewed in the same way. The
covering runs are the first builds of revision C and release 2.2's databases, in
``runs/33_em_revision_c.rst``. Revision C is not yet released, so every row is open until its clean run.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - W1
     - Four spare clusters (05, 07, 08 and 09) have no ``core_clk`` register group to join. They stand
       among ``vin_clk`` registers, so joining "the group they stand among" either moves them to
       ``vin_clk`` and deepens the output group, which sets the chip's binding output window, or leaves
       them on a long ``core_clk`` branch that sets the latency target again.
     - high
     - Each cluster's clock is set by its region: those four join ``vin_clk`` leaves, with the output
       group's latency held and the window checked again, and the others join ``core_clk``. Spares are
       left out of every group's mean, so a spare leaf is padded to the target and never sets it, and
       insertion is reported with and without them.
     - ``make clock-insertion`` on the chip and the late change, sign-off's output checks
     - open: on the first build of both levels, 2.831 ns and 0.303 ns of skew (3.332 and 0.485 ns on
       release 2.2), 2.831 and 0.332 ns with the spares; the output window's late end fell to +0.214 ns
       through one delay cell, which ``86a086b`` mends
   * - W2
     - The fixed die leaves about 4,500 um2 for every margin: 47.85% on the chip and 47.94% with the late
       change against the 48.0% check leave 11,556 um2, or 4,456 um2 once the late change's 7,100 um2 is
       reserved, against slew margin buffers, hold delay cells, reset trees and repeaters.
     - high
     - Each item's cost is measured at a trial build, area is recovered at its cause (the reset trees
       replace the repair's buffer chains, and the far-gate copies remove latency padding), and the
       margins give way in the order hold on 0.1.4, long wires, reset, with electromigration and
       insertion never giving way.
     - ``make utilisation`` on the chip and the late change
     - open until revision C's clean run: 47.9% on the build of ``runs/36_utilisation.rst`` and
       47.9955% with its late change, 348 um2 under the target, with area recovered at its cause (the
       late change's taps sized by their branch and synthesis's buffers taken out of its patch, and the
       chip's long-wire buffers kept to paths under 0.5 ns of setup); no margin had to give way
   * - W3
     - The late change could spend every new margin. Its reroute raised one net's slew by 19% (2.20 to
       2.62 ns), it added 15 to 20 ps of insertion on both earlier bases, it lowered shift hold at fast
       from +0.060 to +0.053 ns, it was not timed on the kit's 0.1.4 Liberty after release 1.1, and its
       slew repair took only nets over 100%, once, before its antenna round.
     - high
     - The late change repairs every net above 80% of a slew or capacitance limit (its own and the
       frozen nets that it reroutes), with 0.08 ns of hold margin, in a timing round before its antenna
       repair and in another after it. The pads' outside pins, whose 8 pF and 10 pF loads lie above any
       80% rule by specification, are left out of the count.
     - ``make eco-checks``: flat timing on both Liberty revisions, ``make net-shares-eco``
     - open: the late change's first build showed three faults of its flow (a hold repair stopped at a
       held scan input, a clock gate on a net 1.2 ns early, an SRAM output at 80.8% that the selection
       missed), fixed in ``09fa534``, ``3fa56ff`` and ``3c440be``; built again with the fixes on revision
       C's first chip, it keeps insertion 2.831 ns, skew 0.303 ns, ``rst_n`` 7.203 ns, no net above 80%
       and +0.058 ns of hold on 0.1.4, with 0 frozen cells moved
   * - W4
     - Revision B's late-change patches cannot build on revision C. They rewrite REVISION from 0x20 to
       0x21 in the register file and the bench, so on sources holding 0x30 those hunks are rejected and
       ``make eco-rtl`` stops, and dropping them would leave the RTL reading 0x30 where the layout reads
       0x31.
     - medium
     - Revision C's late change carries its own patches, equal to revision B's except the REVISION value
       (0x30 to 0x31) and the spare and revision checks' expectations. Revision B's stay at its release
       commit, and the run record shows the difference.
     - ``make eco-rtl``, the bench's read of 0x09 on the late change's netlist, ``make revision-via``
     - open: ``make eco-rtl``'s patches apply to revision C's sources and its synthesis keeps the
       late change's gate names; the bench's read of 0x31 on the late change's netlist is still to run
   * - W5
     - The electromigration check could not be seen to fail, and its cut limits were misread. About
       45 mA on the grid against tens of mA per TopMetal1 strap means that a strap narrowed to minimum
       width still passes, and a LEF cut layer's figure is per square micron of cut area, so 0.4 on Via1
       is about 14 uA a cut, not 0.4 mA, while the per-via figures come from the process specification at
       105 C.
     - medium
     - Limits cited from the process specification with their temperature basis and the derating to
       125 C, compared layer by layer with the LEF's, and each difference written down (see
       Electromigration in the specification). The failing case is the same database with each layer's
       limit set below its measured worst share. Each layer's worst share is in the README's table.
     - ``make em`` and ``make eco-em`` on release 2.2, and the failing run
     - closed on release 2.2: worst 28.4% (a Metal1 rail at the chip), and the scaled run exits 1; open
       on revision C
   * - W6
     - The chip GDS broke two of the kit's layout rules that sign-off did not report. The small 5 x 5 um
       front-end fill cell drew its GatPoly:Filler flush with its Activ:Filler, with no end cap (GFil.j,
       0.18 um; 7,352 such cells on the chip), and the core ring's TopMetal2 sides, 10 um wide, stood
       3 um apart, with the last TopMetal2 strap inside the core's top edge 4.86 um from the inner ring
       (TM2.bR, 5 um beside a line wider than 5 um over a run of more than 50 um). Sign-off leaves the
       kit's extra deck, which holds GFil.j, out at this size, and the kit's main deck states TM2.bR but
       finds no pair of it.
     - high
     - The small fill cell's GatPoly:Filler ends 0.25 um beyond its Activ:Filler. The rings are 8.5 um
       wide and 5 um apart, 3 um off the core, which leaves 5.86 um to that strap and keeps the outer
       edge 25 um off the core. ``make kit-drc`` and ``kit-drc-eco`` run the kit's extra deck and an
       own TM2.bR script on the whole chip GDS, and ``make kit-drc-selftest`` shows both failing on
       layouts drawn to break them.
     - ``make kit-drc``, ``make kit-drc-eco``, ``make kit-drc-selftest``
     - open: on the clean build of 12bb740 (``runs/37_kit_rules.rst``) TM2.bR reads 0 markers on the
       whole GDS of the chip and the late change, and the extra deck 0 markers on the front-end fill
       layers of both; its run on the whole GDS had not ended
