Utilisation of revision C's late change: area recovered at its cause
====================================================================

On the build of run 35 the late change read 48.0015% flat utilisation (898,202 um2 of cells and
2,831,775 um2 of SRAMs over the 7,770,544 um2 core), 116 um2 over the 48.0% target, which leaves
898,086 um2 for the cells of both levels.

Where the area went
-------------------

Read on run 35's routed databases, instance by instance against the frozen chip:

- The late change added 534 cells of 7,047 um2 and moved, resized or removed no frozen one. The 40 new
  registers as scan flops take 2,540 um2; the patch's logic kept every master that synthesis gave it
  (3,222 um2 as synthesised, the flops as plain flops); repair resized none of it.
- The 115 taps on frozen nets were all ``buf_2`` (1,043 um2), one for each group of up to eight new loads
  on a frozen net. Nine of ten tap branches span 250 um or less; eleven span more than 300 um.
- Synthesis's 18 buffers stayed in the patch (245 um2): a ``buf_16``, a ``buf_8`` and six ``buf_1`` on
  ten loads each, over the kit's fanout limit of 8, so that repair split those nets again; a ``buf_8``
  on each of ``mot_lp[2]`` and ``mot_lp[3]``, frozen nets, behind the tap that those nets' new loads get
  anyway; and three ``buf_4``, three ``buf_2`` and two ``buf_1`` on one to seven loads.
- In the chip, the second ECO round's long-wire rule (a ``buf_8`` beside a driver below ``buf_4`` of a
  net over 600 um on a path under 1 ns of setup) buffered four wires: the FIELD_LINES crossing's
  (+0.374 ns) and three wires of one path at +0.812 ns (``net5585``, ``net5604``, ``net5605``), 71 um2
  that no limit needed.
- The chip's 858 hold delay cells take 14,120 um2 and its 601 wire repeaters 10,235 um2; they were not
  examined for cells that no path needs.

Mend
----

1. Chip ECO rounds (b128ac0): a long wire gets its ``buf_8`` only on a path under 0.5 ns of setup, which
   cannot give both the 0.3 ns that the hold repair keeps and the up to 0.17 ns that a round's reroute
   has cost.
2. Late change (a1060a2): synthesis's buffers leave the patch before placement, their loads joining
   their input nets, and repair buffers the placed nets by their wires. A tap is a ``buf_1`` up to a
   300 um branch and a ``buf_2`` beyond. A first trial with every tap a ``buf_1`` took five ``buf_8``
   repeaters (118 um2) from ``repair_design`` on branches of 720 to 770 um, which buffers a wire before
   it resizes its driver; that trial ran on run 35's chip and was stopped in its first timing round.
3. Late change's timing rounds (14f7553, 7d8b1cf): a round reads the extraction of the stage before,
   which holds no wires for the nets that its own repair makes, and on run 35 the second timing round
   (``6_2_3_eco``) had split the frozen ``core_reset`` with two ``buf_1``, one of which drove 0.269 pF on
   sign-off's extraction (89.8% of its limit, ``net-shares-eco``). The round's new cells now get a second ``repair_design`` on
   wires estimated from placement, with every other cell and net held and the loads of their nets
   released. Its first run stopped at a held load pin (``RSZ-3006``); 7d8b1cf releases the loads.
   After that failed build, the build's driver script started the late change's sign-off on the files
   that run 35 had left in the folder; it was stopped in its bench check and recorded nothing.

The plan's give-way order (the hold margin on the kit's Liberty 0.1.4 first) was not needed.

Build
-----

A copy of run 35's build folder, whose partition, partition sign-off and chip stages up to the routed
database are run 34's. The chip's three ECO rounds, final stage and GDS and the whole late change ran
again at 8 threads from the flows of 7d8b1cf (the chip's rounds and final stage are those of b128ac0).
The first round's database is byte for byte run 35's (``cmp``), since the rule changes nothing there.

- Chip: the second round buffered the crossing's wire alone, the third changed nothing, and the chip
  lost exactly the three ``buf_8`` cells and nothing else (no cell added, resized or removed besides).
  Its cells fall from 297,375 to 297,299 um2. Its final stage's report reads the same group slacks as
  run 35's (crossing +0.98 ns, ``core_clk`` +0.78 ns setup, hold 0.08 ns).
- Late change: 18 synthesis buffers out (244.9 um2), 104 ``buf_1`` and 11 ``buf_2`` taps, 20 fanout
  buffers; the first timing round repaired nothing, the second released ``core_reset`` (79% at its worst
  pin) as before, split it with two buffers, and its second repair buffered the one new net over its
  margin on estimated wires. 517 cells added, 6,632 um2 (7,047 um2 on run 35).
- Utilisation with the late change: 47.9955% (897,738 um2 of cells), 348 um2 under the target; the
  chip alone 47.9% (891,079 um2).

Sign-off
--------

Each level ran through sign-off with ``--record`` on this build's own files (``-j 7``, the two side by
side). The partition is run 34's, with its sign-off (SIGNOFF PASS, 27 checks). The chip::

    PASS  slack        39 of 39 items passed
    PASS  lvs          26 of 26 items passed, 3129 s
    PASS  drc          3 of 3 items passed, 6010 s
    figures: ... cell_area_um2=2.973e+05 power_mw=39.183 ... setup_slack_ns=0.63326 hold_slack_ns=0.082526
    SIGNOFF PASS almere_dei: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its worst setup is the output window's late end (``vout_p1[9]``, +0.633 ns), and inside the chip an SRAM
read (+0.785 ns), so the FIELD_LINES crossing has at least that; the flow's final extraction reads it
+0.98 ns. Hold is +0.083 ns at the fast corner in both modes; static IR drop 0.21% (2.47 mV); 39.18 mW.

The late change::

    PASS  slack        39 of 39 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          26 of 26 items passed, 3520 s
    PASS  drc          3 of 3 items passed, 5866 s
    figures: ... cell_area_um2=3.0396e+05 power_mw=39.245 ... setup_slack_ns=0.61139 hold_slack_ns=0.081028
    SIGNOFF PASS almere_dei_eco: 30 passed; not applicable: lock, rebuilt, faults, record

Its worst setup is the same output (+0.611 ns), and inside the chip an SRAM read (+0.771 ns); the flow's
final extraction reads the crossing +0.78 ns. Hold is +0.081 ns; static IR drop 0.21%; 39.24 mW.
``make eco-moved``: 0 of 13,932 frozen standard cells moved, resized or removed, 517 added.

Project checks
--------------

On the chip, on its sign-off extraction with the partition's, every check passes but ``rst_n``'s
arrival: flat timing on the platform's Liberty (setup +0.454 ns, the partition input ``pa_d[3]``; hold
+0.081 ns at the fast corner in both modes) and on the kit's 0.1.4 (setup +0.418 ns, hold +0.053 ns in
the functional mode and +0.052 ns in scan shift, bound 0.030 ns); ``core_clk`` insertion 2.837 ns and skew
0.309 ns; no net above 80% of a limit (worst 72.7% of slew at ``u_blender/out_orig[10]``, 72.5% in the
partition); grid EM at most 28.00% (Metal1, VDD); chains of 963 to 975 flops, every bit shifts;
utilisation 47.9% (891,079 um2); 10 spare clusters, REVISION 0x30; the four-state reset check.
``rst_n`` reaches ``u_edi/u_line_store/pins[78]`` at 8.261 ns, over revision C's 7.70 ns, as on run 34.

``make eco-checks`` ran all twelve checks and failed on one, ``rst_n`` at 8.309 ns (bound 7.70 ns). It
passed flat timing on both Liberty revisions (setup +0.454 and +0.418 ns, hold +0.081 and +0.060 ns),
insertion 2.843 ns with 0.316 ns of skew, no net above 80% of a limit (worst 79.3% of slew, the frozen
scan-enable ``net3689`` after the late change's reroute, 66.0% at the chip; 75.3% of capacitance at a
history SRAM output), grid EM at most 28.05%, chains of 963 to 1,015 flops with every bit shifting, the
four-state reset check, the five width runs, utilisation 47.9955%, REVISION 0x31 by one Via1, and the
spare list. The two items that run 35 had open, the utilisation and the late change's nets above 80%,
are closed.

What was not run
----------------

- No clean ``make signoff RELEASE=1`` of one commit, and no release run, so revision C is not signed off
  in the requirements' sense.
- The stricter antenna deck and the hand-off correlation.
- The partition was not rebuilt, so its ``buf_1`` repeaters on the reset tree stand.
- The chip's hold delay cells were not examined for duplicates.
