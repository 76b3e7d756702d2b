The FIELD_LINES crossing: long-wire buffers and hold repair with setup kept
==========================================================================

On the build of run 34 the chip and the late change missed setup on one path alone, which they share:
``u_reg_file/cfg_lines``, the static FIELD_LINES setting, into ``u_vout_format/v_q`` in the ``vin_clk``
domain, against its 11.4 ns ``max_delay`` (-0.048 ns at the chip, -0.279 ns with the late change).

Cause
-----

The path was read on that build's sign-off extraction, one corner and one mode to a session, as
sign-off times it:

- Scan capture clocks every domain with ``core_clk``. The tree reaches the register file at 1.05 ns
  and, through the test clock muxes, the video flops at 2.0 to 2.1 ns (fast corner), so the paths from
  ``cfg_lines`` into ``u_vout_format``'s counters ``n[*]`` and into ``v_q`` need about 1.1 ns of data
  delay there for hold. In the functional mode they are cut for hold and bounded at 11.4 ns.
- The hold repairs met that with delay cells in the middle of the cone, where the short paths meet, so
  the long path threads them in series: ten ``dlygate4sd3_1`` cells, about 6.7 ns at the slow corner.
  Six came from the repair after the tree (``hold4868`` to ``hold4873``) and four from the first ECO
  round (``hold5638`` to ``hold5640`` and ``hold5642``), whose hold repair kept no setup margin: it took
  the path from +1.832 ns to -0.419 ns on its estimate.
- In scan shift at the fast corner those cells leave 0.23 to 0.99 ns of hold slack on the paths that
  they serve.
- ``u_vout_format/_1259_``, a ``nand2_2``, drove 1.9 mm (276 fF, 1.35 ns of slew, 1.0 ns of delay) to
  ``_1268_`` beside ``v_q``, which stands 1.4 mm north and 0.6 mm west of the rest of its cone, toward
  the output buffer on the north edge.
  Placement had given it one size up as a long-wire driver. Of the 293 signal nets that span more than
  600 um from a standard cell and whose driver pin the script found (51 flop outputs with bracketed names
  were not read), it was the only one on a path with less than 1.6 ns of setup slack.

Mend
----

Three changes to the chip's ECO stage (``flow/almere_dei/eco.tcl``, ``flow/almere_dei.mk``):

1. Long wires on tight paths (151723e): before the setup repair, a logic gate or small buffer (below
   ``buf_4``) whose net spans more than 600 um, on a path with less than 1 ns of setup slack at the slow
   corner, gets a ``buf_8`` beside it that takes the whole wire.
2. A third round (c558efb): a round times the wires of the cells that it adds on estimates only, so a
   third round of the same script times the second's result on the flow's extraction.
3. Setup kept by the hold repair (df71d21): ``repair_timing -hold`` leaves at least 0.3 ns of setup on
   the paths that it delays (``-setup_margin 0.3``).

A first rebuild carried the first two alone, from the chip's first ECO round on run 34's build
(8 threads). Round 2 buffered ``_1259_``'s wire (-0.419 ns on its estimate) and three wires of
``buf_1`` and ``buf_2`` drivers at +0.837 ns (``net5585``, ``net5604``, ``net5605``), and the final
stage's report read the crossing at +0.745 ns. But the faster wire also sped up a scan-capture hold path
into ``v_q`` that passes none of the delay cells (``cfg_lines[3]`` through ``_1148_``, ``_1212_`` and
``_1258_`` to ``_1259_``'s other input): its own report read 0.08 ns over scan shift's hold on estimated
wires, and the final extraction read +0.03 ns (0.00 ns on the kit's Liberty 0.1.4, whose project bound is
0.030 ns). The late change's hold repair then stopped at that frozen endpoint (``RSZ-3009``,
``insert_buffer failed on drvr_pin 'u_vout_format/6_4_1_eco_long_wire_15653/X'``). With the third
round, whose hold repair put a delay cell after ``cfg_lines[3]`` and another in the cone, ``v_q``'s hold
read +0.11 ns, but the crossing fell to +0.15 ns at the chip's final stage, and the late change's final
stage read it at +0.03 ns. That build was stopped before its sign-off.

The build of this record carries all three, in a copy of run 34's build folder from the chip's first
ECO round on (8 threads), with the partition, the chip's stages up to its routed database and the
partition's sign-off as run 34 made them:

- Round 1: 6 hold endpoints repaired with 0.3 ns of setup kept, and the crossing at +0.43 ns on its
  estimate (it had read -0.419 ns after run 34's first round). ``hold5642`` is not inserted.
- Round 2: the same four long wires buffered (``_1259_``'s at +0.374 ns), no hold endpoint to repair,
  +0.35 ns on its estimate.
- Round 3: no change (0 nets routed again).
- Final stage, the flow's own extraction: the crossing +0.978 ns, hold 0.08 ns over both modes at the
  fast corner on both Liberty revisions; ``v_q`` in scan shift +0.12 ns, +0.09 ns on the kit's 0.1.4.
- The late change on that chip: 0 of 13,935 frozen cells moved, 528 added; its second timing round
  read the crossing +0.71 ns.

The build's ECO rounds ran from the flows of df71d21 and its final stage from c663882, whose
``eco.tcl`` differs from f4e4044's in a comment alone.

Names
-----

The second round names its buffers and their nets after its stage (``6_4_1_eco_long_wire_2``), and
``write_verilog`` escapes a name for a slash or a bracket but not for a leading digit. The three
top-level buffers and their nets made the chip's netlist and the late change's unreadable: sign-off's
netlist export stopped at line 14136 (``syntax error, unexpected TOK_CONSTVAL``), and so did flat timing.
The first sign-off run on this build was stopped there. The final stage now gives every cell or net
whose name starts with a digit the prefix ``chip_`` before it writes the database, DEF and netlist (six
on this chip); the final report's figures did not change, and the GDS, the late change and sign-off
were run again from it.

Sign-off
--------

Each level ran through sign-off with ``--record`` on this build's own files (``-j 7``, the two side by
side). The partition is run 34's, with its sign-off (SIGNOFF PASS, 27 checks). The chip::

    PASS  slack        39 of 39 items passed
    PASS  lvs          26 of 26 items passed, 3325 s
    PASS  drc          3 of 3 items passed, 6588 s
    figures: ... cell_area_um2=2.9737e+05 power_mw=39.182 setup_slack_ns=0.63315 hold_slack_ns=0.082526
    SIGNOFF PASS almere_dei: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its worst setup is now the output window's late end (``vout_p1[9]``, +0.633 ns); the crossing reads
+0.978 ns, as the flow's final stage read it. Hold is +0.083 ns (fast, functional), +0.083 ns in scan
shift; static IR drop 0.21% (2.47 mV).

The late change::

    PASS  slack        39 of 39 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          26 of 26 items passed, 3936 s
    PASS  drc          3 of 3 items passed, 6767 s
    figures: ... cell_area_um2=3.0442e+05 power_mw=39.243 setup_slack_ns=0.61135 hold_slack_ns=0.081278
    SIGNOFF PASS almere_dei_eco: 30 passed; not applicable: lock, rebuilt, faults, record

Its worst setup is the same output (+0.611 ns); the crossing reads +0.721 ns. Hold is +0.081 ns (fast,
scan shift); static IR drop 0.21%.

Project checks
--------------

On the chip, on its sign-off extraction with the partition's: flat timing passes on the platform's
Liberty (setup +0.454 ns, which is the partition input ``pa_d[3]``; hold +0.081 ns at the fast corner in
both modes) and on the kit's 0.1.4 (setup +0.418 ns, hold +0.053 ns in the functional mode and +0.052 ns
in scan shift at the fast corner, bound 0.030 ns); ``core_clk`` insertion 2.837 ns and skew 0.309 ns over
the flops of both levels; no net above 80% of a limit (worst 72.7% of slew at
``u_blender/out_orig[10]``, and 72.5% in the partition); grid EM at most 28.00% (Metal1, VDD); scan
chains of 963 to 975 flops, every bit shifts; utilisation 47.9% (891,155 um2 of cells); 10 spare
clusters, REVISION 0x30. ``rst_n`` reaches ``u_edi/u_line_store/pins[78]`` at 8.261 ns, over revision
C's 7.70 ns, as on run 34.

``make eco-checks`` now runs every check with ``make -k``; on this build it ran all twelve and failed on
three:

- ``rst_n``: 8.342 ns (bound 7.70 ns), as at the chip.
- Nets above 80% of a limit: two. ``net3689``, a frozen ``buf_1`` on the scan enable to
  ``u_blender/_1288__far_2/SCE``, reads 80.5% of its slew limit (2.019 of 2.507 ns) after the late
  change's reroute (65% at the chip), and ``net5669``, the net of the late change's own
  ``eco_fanout5671``, 89.8% of its capacitance limit (0.269 of 0.300 pF).
- Utilisation: 48.0015% (898,202 um2 of cells), over the 48.0% target by 116 um2. Run 34's late change
  had 5 um2 to spare; this chip's four long-wire ``buf_8`` cells take 94 um2, three of them on nets with
  +0.8 ns of setup.

It passed flat timing on both Liberty revisions (setup +0.454 and +0.418 ns, hold +0.081 and +0.057 ns),
insertion 2.837 ns with 0.309 ns of skew, grid EM at most 28.05%, scan chains of 963 to 1,015 flops with
every bit shifting, the four-state reset check, the five width runs, REVISION 0x31 by one Via1, and the
spare list. ``make eco-moved``: 0 of 13,935 frozen standard cells moved, resized or removed, 528 added.

What was not run
----------------

- No clean ``make signoff RELEASE=1`` of one commit, and no release run.
- The stricter antenna deck and the hand-off correlation.
- The partition was not rebuilt, so its ``buf_1`` repeaters on the reset tree stand.
- No change was tried for the late change's utilisation or its two nets above 80%. The specification's
  revision C section lets the hold margin on the kit's 0.1.4 give way first when the margins do not fit;
  the three long-wire buffers on paths with +0.8 ns to spare are a second place to look.
