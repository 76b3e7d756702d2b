Grid electromigration and revision C
====================================

Two things happen in this record. The grid's DC electromigration is measured for the first time, on
release 2.2's routed databases, by a check of the project's own. And revision C of the base, which
wins back the margin that revision B spent, gets its first builds. Revision C is not released here:
its clean ``make signoff RELEASE=1`` is still to be run, and every figure of revision C below comes
from trial builds, named in each section.

Grid electromigration on release 2.2
------------------------------------

``make em`` and ``make eco-em`` (``scripts/em_check.tcl``, ``scripts/em_check.py``) ran on the
databases of release 2.2's clean run (sources and flows of ad46563), with the activity and extraction
of its sign-off runs, on 4 threads: 494 s for the partition and the chip, 426 s for the partition and
the late change, 1.7 GB at most. The limits are those of the SG13G2 Process Specification Rev. 1.2,
section 2.15, derated by 0.50 to 125 C (Black's equation with a current exponent of 2 and 0.9 eV, an
estimate, since the process specification gives no activation energy). The Almere-DEI specification's
section Electromigration quotes them layer by layer beside the technology LEF's.

The corner is the one that draws the most current. It is the fast one at every level::

    EM dei_edi corner slow 1.08 V 125 C: core 11.426 mW, VDD current 10.580 mA
    EM dei_edi corner typ 1.20 V 25 C: core 14.002 mW, VDD current 11.668 mA
    EM dei_edi corner fast 1.32 V -40 C: core 17.189 mW, VDD current 13.022 mA  <- analysed
    EM almere_dei corner slow 1.08 V 125 C: core 18.796 mW, VDD current 17.403 mA
    EM almere_dei corner typ 1.20 V 25 C: core 22.929 mW, VDD current 19.108 mA
    EM almere_dei corner fast 1.32 V -40 C: core 28.171 mW, VDD current 21.341 mA  <- analysed

The typical corner's power equals sign-off's (14.002 against 14.0017 mW in the partition, 22.929 against
22.946 mW of core power at the chip), which checks the activity's annotation. Each layer's worst element,
as a share of its derated limit (the LEF's per-square-micron reading of each cut layer in brackets, for
information only):

=========  =============  =============  =============  =============  ==============  ==============
layer      dei_edi VDD    dei_edi VSS    chip VDD       chip VSS       late chg VDD    late chg VSS
=========  =============  =============  =============  =============  ==============  ==============
Metal1     17.55          12.75          28.37          27.93          28.42           27.99
Via1       2.33 (64.4)    2.56 (71.0)    2.35 (65.0)    2.59 (71.8)    2.35 (65.1)     2.60 (71.9)
Metal2     no element     no element     2.02           2.00           2.02            2.00
Via2       2.33 (64.4)    2.56 (71.0)    2.03 (56.4)    1.89 (52.5)    2.04 (56.4)     1.90 (52.5)
Metal3     no element     no element     12.05          9.23           12.07           9.24
Via3       2.33 (64.4)    2.56 (71.0)    2.00 (55.3)    1.87 (51.8)    2.00 (55.4)     1.87 (51.8)
Metal4     0.08           0.05           12.06          9.23           12.08           9.25
Via4       2.33 (64.4)    2.56 (71.0)    2.01 (55.8)    1.89 (52.2)    2.02 (55.8)     1.89 (52.3)
Metal5     0.06           0.03           12.05          9.23           12.07           9.24
TopVia1    1.66 (9.4)     1.83 (10.4)    2.67 (15.1)    2.92 (16.6)    2.67 (15.1)     2.93 (16.6)
TopMetal1  0.00           0.00           4.98           6.29           4.99            6.30
TopVia2    no element     no element     4.07 (5.0)     4.58 (5.7)     4.08 (5.0)      4.59 (5.7)
TopMetal2  no element     no element     6.15           5.17           6.16            5.18
=========  =============  =============  =============  =============  ==============  ==============

No element is over its limit, so no strap, pitch or via count changes. The worst is a Metal1 rail of
the chip, 0.0624 mA on 0.44 um against 0.220 mA, at (333.1, 2502.4) to (352.3, 2502.4) um. The pad ring's
18 um TopMetal1 ring on VSS carries 8.49 mA at x = 309 um (6.3%), and a 15-cut TopVia2 array at the chip
carries 0.20 mA a cut (4.1%).

How the solver's via currents are read was settled on the solver's own netlist (``write_pg_spice``):
each via resistor stands for a whole number of cuts, the cuts of an array nearest each pair of nodes,
so the check divides a resistor's current by its cuts, and fails unless the cuts of every array add up
to the array's count in the database (46,502 arrays on the chip's VDD). The databases carry the flow's
own layer resistances, so the check sets the technology LEF's before it solves, as sign-off does.

The failing case is the chip's own run judged with each layer's limit scaled to 0.99 of its measured
worst share (``EM_LIMIT_SCALE_<layer>``)::

    EM almere_dei VDD FAIL: 9 layers over their limit, worst 101.32%
    EM almere_dei VSS FAIL: 4 layers over their limit
    exit status 1

An unreadable line, an empty net, a segment missing from the solver's netlist, a missing netlist,
missing parasitics or a missing activity file each stop the check with exit status 2.

What this check does not see, and stays listed:

- The partition is fed over its TopMetal1 pins, so its own TopMetal1 straps read 0%; at the chip, the
  solver draws the partition's whole current through three points of each of its pins, not through its
  real spread.
- The pads' own current (16.7 mW at typical, most of it on IOVDD) is left out of the core grid, and
  IOVDD and IOVSS are not analysed.
- Where two shapes merely touch, the check takes the widest chain of touching shapes. Judged by the
  solver's own width there, three links in the partition would read over 100% (VDD 212% at
  (228.5, 15.6) um), and the chip's worst would be 91.5%; these are cells' Metal1 pin fingers overlapping
  a rail by a few nanometres.
- The worst static drop in this analysis is 5.44 mV at the fast corner, against sign-off's 2.49 mV at
  typical; the currents' split over the four VDD pads is close to sign-off's, and the difference was not
  traced further.
- About 4.5% of the chip's pins get no activity (pins fed only from macro outputs), close to the 5% at
  which the check stops; cell power is about 0.05 mW short for it.

Release 2.2 against revision C's new checks
-------------------------------------------

Revision C adds project checks for its margins. On release 2.2's databases and sign-off files they give:

- ``make net-shares``: 9 chip nets above 80% of a limit (slew 92.6% at ``u_ob3``'s A_DIN[4], 88.0% on
  ``u_blender/_0000_`` at ``out_interp[10]``; capacitance up to 90.0%), 14 in the partition (slew 99.3% at
  ``u_ls0``'s A_DIN[0]; capacitance up to 91.3% on ``pb_line`` register outputs). It fails.
- ``make reset-arrival``: ``rst_n`` latest at 9.812 ns, at ``u_vin_fifo/_2251_/GATE`` (bound 7.70 ns).
  It fails.
- ``make clock-insertion`` now holds the plan's 3.0 ns. It was not run again on release 2.2, whose
  recorded insertion is 3.332 ns; it failed on trial A below (3.021 ns).
- ``make flat-timing-kit`` asks for 30 ps of hold on the kit's Liberty. It was not run on release 2.2,
  whose chip read +0.013 ns there on release 2.1's run; it failed on trial A below (+0.009 ns).

The first two are the failing cases of those checks on release 2.2's files.

Revision C, first builds
------------------------

What changed, by commit (``c0df5b9``, ``09fa534``, ``3fa56ff``, ``86a086b``, ``820021b``): spare clusters clocked by region,
far clock gates copied by cluster, spares left out of the latency targets, the partition's pin aimed
0.15 ns ahead of the core target, planned reset trees at both levels, long-wire drivers, slew and
capacitance margins in every repair, hold margins and the kit Liberty's fast corner in the chip's ECO
rounds, and the late change's two timing rounds; the specification's Revision C section lists them.

Trial A is revision C's chip flow on release 2.2's partition (a copy of its build), 8 threads, before
the partition's pin lead and the kit corner were added. Trial E is revision C's partition from global
placement on, 6 threads. ``signoff run --only`` of the layout and timing checks (DRC, LVS and the
function checks left out) ran on each.

Trial E2 is revision C's partition from global placement on (6 threads), with the chip of revision C's
flow built against it from synthesis on (8 threads), the partition's pin lead and the kit corner
included; its late change is built with the fixes of ``3fa56ff`` and the frozen-net pin lookup below.
Trial A is the chip flow on release 2.2's partition, before the lead and the kit corner. Sign-off ran
with ``--only placement,grid,routing,antenna,power,ir,parasitics,corners,slack,clocks,electrical,sdc,
constrained,exceptions`` (and ``frozen`` on the late change); the project checks ran on those runs'
extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 2.2 (clean run of ad46563)
     - trial A (chip on release 2.2's partition)
     - trial E2 (revision C, both levels)
   * - partition setup / hold, sign-off
     - +1.840 / +0.047 ns
     - (release 2.2's partition)
     - +1.636 / +0.075 ns
   * - chip setup (output window's late end) / hold, sign-off
     - +0.347 / +0.060 ns
     - +0.192 / +0.082 ns
     - +0.214 / +0.085 ns
   * - flat hold, fast corner, flow Liberty (func / shift)
     - +0.047 / +0.047 ns
     - +0.047 / +0.047 ns
     - +0.075 / +0.075 ns
   * - flat hold, fast corner, kit Liberty 0.1.4 (func / shift)
     - +0.029 / +0.013 ns (release 2.1's chip)
     - +0.029 / +0.009 ns (fails 0.030)
     - +0.058 / +0.058 ns
   * - ``core_clk`` insertion / skew, flat, functional sinks
     - 3.332 / 0.485 ns
     - 3.021 / 0.484 ns (latest: partition flops)
     - 2.831 / 0.303 ns
   * - the same with the spares
     - not reported
     - 3.021 / 0.508 ns
     - 2.831 / 0.332 ns
   * - latency target at the tree stage (core_clk and SCLK)
     - 3.131 ns
     - 2.817 ns
     - 2.817 ns
   * - ``rst_n`` latest arrival, scan shift, slow, flat
     - 9.812 ns (``u_vin_fifo/_2251_/GATE``)
     - 5.542 ns
     - 7.169 ns (``u_edi/u_line_store/pins[78]``)
   * - nets above 80% of a limit, slow (chip / partition)
     - 9 / 14
     - 0 / (release 2.2's)
     - 0 / 1 (81.6% of capacitance)
   * - highest slew share (chip / partition)
     - 92.6% / 99.3%
     - 72.5% / -
     - 72.5% / 74.4%
   * - highest capacitance share (chip / partition)
     - 90.0% / 91.3%
     - 74.5% / -
     - 74.5% / 81.6%
   * - ``out_interp[10]``'s slew at its flop, slow
     - 2.206 ns (88.0%)
     - below 1.52 ns (not among the ten highest)
     - 1.308 ns (52.2%)
   * - cell area, utilisation (flat)
     - 886,530 um2, 47.85%
     - 888,005 um2, 47.87%
     - 888,205 um2, 47.87% (partition 593,565, chip 294,640)
   * - chip clock power, typical
     - 5.98 mW
     - not compared
     - 5.49 mW
   * - electromigration, worst element (chip / partition)
     - 28.4% / 17.6%
     - not run
     - 28.0% / 18.6% (Metal1 rails, fast corner, 20.9 mA at the chip)

Trial E2's late change, with every fix below, moved 0 of 13,822 frozen cells and added 539. Sign-off's
layout and timing checks pass with ``frozen`` (setup +0.214 ns, hold +0.081 ns), and so do its project
checks: insertion 2.831 ns and skew 0.303 ns (0.332 ns with the spares), ``rst_n`` 7.203 ns, no net above
80% of a limit, hold +0.058 ns in both modes at fast on the kit's Liberty 0.1.4 (+0.075 ns on the flow's),
electromigration at most 28.05%, utilisation 47.97% (895,310 um2). Its timing rounds found no frozen net
above 75% before or after the antenna round.

The late change on trial A's chip moved 0 of 13,905 frozen cells and added 553; with it utilisation is
47.97% (895,345 um2), sign-off setup +0.192 ns and hold +0.084 ns, ``rst_n`` 5.566 ns, ``frozen``
passes. Its first build showed three faults of the late-change flow, each fixed and then run again:

- Its hold repair stopped with ``RSZ-3009`` (insert_buffer with no loads): the segment's last scan output
  fed a held frozen flop. The segment now ends through a delay cell of its own (``eco_scan_tail``).
- Its new register file gate took a tree net 1.2 ns before the flops, since a net of clock gates counted
  as a leaf: flat skew 1.295 ns. A leaf is now a net with flops or latches.
- A history SRAM output that it taps read 80.8% of its capacitance limit on sign-off's extraction, and the
  frozen-net selection had missed it: a net with a bus index in its name was looked up again by its timing
  name and not found. The net now comes from the pin's database object, and the selection takes every
  frozen net above 75%.

Revision C's late-change patches differ from revision B's (at its release commit 709d619) in the
REVISION value alone, and the spare and revision checks' expectations change with it::

    eco/late_change.patch, register file:  -REVISION = 8'h20 / +8'h21   becomes   -8'h30 / +8'h31
    eco/late_change.patch, bench:          -16'h0020 / +16'h0021        becomes   -16'h0030 / +16'h0031
    mk/spares.mk:                          --revision 0x20 and 0x21     become    0x30 and 0x31

``eco/bench_invariants.patch`` is unchanged. Both patches apply to revision C's sources (``make
eco-rtl``), and the late change's synthesis keeps the clock gate names that ``[frozen]`` lists
(``u_history/_3755_``, ``u_reg_file/_560_``). The bench's read of 0x31 on the late change's routed
netlist was not run.

Causes of the losses over 20 ps, as far as traced:

- The output window's late end (+0.347 to +0.192 and +0.214 ns): ``vout_p0[7]``, a scan output behind its
  select, got a fourth long delay cell at the tree stage (+0.6 ns at slow) for a shortfall of a few tens of
  picoseconds at fast. ``86a086b`` takes whole steps in ``dlygate4sd3_1`` and the rest in
  ``dlygate4sd1_1``; on trial A's tree stage the window's late slack goes from +0.307 to +0.591 ns and the
  early one from +0.177 to +0.201 ns. On the chip of the current flow, built at 8 threads on the
  partition below, the window's late slack at slow reads +0.614 ns at the final stage on the flow's
  extraction (release 2.2: +0.347 ns); sign-off was not run on it.
- The partition's setup (+1.840 to +1.636 ns): its worst path is now chain 7's last flop to ``scan_out[7]``
  in functional mode, where revision B's was an SRAM enable; not traced further.
- ``rst_n``'s arrival is later on trial E2 (7.169 ns) than on trial A (5.542 ns) because the partition's
  planned tree lost time in the later repairs: ``repair_design`` put ``buf_1`` repeaters on its two upper
  levels' long wires (``wire10970``, 1.0 ns, and ``max_cap10969``, 0.8 ns). It is within 7.70 ns; holding
  those nets from the repair was not tried.

The partition's one net over 80% (``u_line_store/max_cap10964``, a buffer that its ECO's second round
added at 75% of its limit) is gone on trial E3, the same partition with its ECO's capacitance held within
70%: no net above 80%, worst 79.7% at a line-store SRAM output. ``820021b`` adds a buffer at each SRAM
output above 75% in the partition's ECO. Its partition, built from the sources of ``86a086b`` with that
ECO at 8 threads (the first stage of the next clean build's sources), put 2 buffers at SRAM outputs and
reads no net above 80% on its extraction with sign-off's rules: worst slew 72.5% and capacitance 72.4%,
SRAM outputs at most 68.4%.

Not run on revision C yet: its clean run and release runs, DRC, LVS, the function checks, the stricter
antenna deck, hand-off correlation, and the scan shift and four-state simulations. The figures above
come from builds at 6 and 8 threads and from sources before ``86a086b`` and ``820021b``, so the clean
run's will differ.
