History words past the written ones, and revision C's build with the mend
=========================================================================

The history controller wrote only the words that a line covers, and any complete field cleared the
clear flag whatever its width. After fields at W = 48, which write word 0 of each block row, a field at
W = 288 with no reset read words 1 and 2 from whatever the SRAMs held. Because Hnew = max(q, Hold-1), a
nibble that read 15 kept its block blended for up to 15 fields. The frozen RTL also still carried the
history assertion of release 1.0, which stops its simulation at widths of 8 modulo 128, where the late
change's patch had corrected it.

Mend
----

``motion_history`` keeps ``hist_top``, the last history word that complete fields have written since
the clear flag was last set (commit 80400d6). The field that ends with the flag set makes it that field's
last word L = (W-1) >> 7, and a later complete field raises it when its own L is larger. A Hold read from
a word above it is taken as 0. The late change keeps the rule, and the field after a scene cut sets
``hist_top`` afresh. The frozen RTL now has the late change's assertion, so its patch lost that hunk.
The mend adds four flops and a comparator. The specification (Clear flag) and the interface (Resets)
give the rule.

Tests
-----

The reference model takes the same rule, and a field's width may now change between fields in the
model, the case files and the bench (per-field W and T in the field table's spare word, the output left
unchecked across a format change as the interface allows). The bench's twelve runs are taken, so the
new cases run as second benches, which sign-off runs in its coverage and mutant checks:

=================  ===================================  ===========================================
case               frozen chip (``almere_dei.toml``)    late change (``almere_dei_eco.toml``)
=================  ===================================  ===========================================
``width_264``      second bench                         second bench, with the other four widths
``width_grow``     second bench                         second bench
``width_cut``      not run (no scene cut)               second bench
=================  ===================================  ===========================================

The simulated SRAMs start at 0 under sign-off's Verilator settings, which is what the mend returns, so
``width_grow`` first fills words 0 to 2 through the pins with a saturating field at W = 288 (nibbles of
15), pulses ``rst_n``, and then runs three still fields at W = 48 with T = 200 and still fields at
W = 288 with T = 448, lp = 0 on every pixel. It then checks that ``hist_top`` rises to 2 and, with a
W = 48 field between, to 3 at W = 408. On the RTL of 80400d6's parent, sign-off's coverage run gave::

    run test=width_264 ... %Error: motion_history.sv:341: Assertion failed ... history word done while the sequence is busy
    run test=width_grow ... BENCH FAIL 211 check errors
    ERROR pixels: field 4 (F=1) k=2 interpolated line, row 2, x=132: got 4d96a 4fd6b, expected 4d96a 4d96b

and the old late change failed ``width_grow`` on 211 pixels and ``width_cut`` on 134. With the mend,
``width_264``, ``width_grow`` and ``width_cut`` pass with 0 mismatches (6,336, 4,164 and 2,208 pixel
pairs), and the twelve main runs give the check counts that they gave before. Coverage reads 100% of
995 lines and 446 branches on the frozen RTL, and 100% of 1,027 lines and 469 of 470 branches with the
late change. The mutant draws hold at 27 of 30 and 20 of 20 in control logic, with the three known
survivors. The draw holds no mutant of ``hist_top``. Of 25 mutants put into it by hand, every one is
caught but two that cannot change an output: a lost reset (the first complete field after a reset
always sets it) and, on the frozen chip only, the clear term of the update held at 0 (only a reset sets
the flag there, and it also zeroes ``hist_top``).

Layout
------

The base was rebuilt as revision C with the mend, from an empty build folder, at 8 threads at both
levels. The partition's stages ran from the sources of 80400d6 and the chip's from 5ea5f15 (only
comments, documents, the bench and the chip's placement script changed between them), and the late
change from f4f27a5. Three faults of the flow showed on the way, each mended and the stage run again:

- The chip's legal placement failed (``DPL-0033``, spare07_flop1 overlaps spare07_flop0). Stitched by
  location, spare07_flop0 is chain 7's last flop and drives 3 mm to ``scan_out[7]``, and the repair had
  sized it to ``sdfrbpq_2`` where it stands fixed. Each output net of a spare that spans more than
  600 um now gets a ``buf_4`` beside its driver ahead of the repair (five on this chip).
- The late change's first timing round looked up the SRAM output ``u_history/u_hist1/u_macro/A_DOUT[3]``
  with escaped brackets, which match no bus pin of a macro, and then could not put a buffer after the
  held SRAM (``RSZ-3003``). The pin is now named with only its instance part escaped, and the SRAM is
  released for the insertion alone. That net read 78% of its capacitance limit after the reroute.
- The history mend renumbered the late change's synthesis, so ``[frozen]`` names its motion total's
  clock gate ``u_history/_3718_`` (was ``_3755_``).

Sign-off
--------

Each level ran through sign-off with ``--record`` on that build's own files. The partition::

    SIGNOFF PASS dei_edi: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The chip and the late change fail ``slack`` on one endpoint, the same frozen path at both::

    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.047937 ns (at least 0), u_reg_file/cfg_lines[2]$_DFFE_PN1P_/Q
        to u_vout_format/v_q$_DFF_PN0_/D; 1 of 5045 endpoints miss
    (late change) fail setup/func/slow_1p08V_125C: -0.27893 ns (at least 0), u_reg_file/cfg_lines[5]$_DFFE_PN0P_/Q
        to u_vout_format/v_q$_DFF_PN0_/D; 1 of 5127 endpoints miss

At the chip every other check passes, LVS 26 of 26 and DRC 3 of 3 among them::

    SIGNOFF FAIL almere_dei (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, faults, record
    figures: ... cell_area_um2=2.9728e+05 power_mw=39.181 setup_slack_ns=-0.047937 hold_slack_ns=0.082613

The late change passes every other check, ``frozen`` (7 of 7), LVS and DRC among them::

    SIGNOFF FAIL almere_dei_eco (not signed off): 29 passed; failed: slack; not applicable: lock, rebuilt, faults, record

Both rows now stand in ``signoff/pending``. The late change's project checks ran one at a time, as
``make eco-checks`` lists them (its recipe stops at its first failing line, flat timing on this path).

The path is the static FIELD_LINES setting into the ``vin_clk`` domain, bounded by its 11.4 ns
``max_delay``. Ten ``dlygate4sd3_1`` cells in ``u_vout_format`` (``hold4868`` to ``hold4873``,
``hold5638`` to ``hold5640`` and ``hold5642``, about 6.7 ns) lie on it, and ``u_vout_format/_1259_``, a
``nand2_2``, drives 276 fF at 1.35 ns of slew (1.0 ns). The chip's reports show how it got there: the
path had +1.832 ns before the first ECO round (``6_3_1_eco_setup_before.rpt``), -0.419 ns before the
second, whose setup repair resized seven cells for +0.126 ns on its estimate, and -0.048 ns on the final
stage's extraction (``6_final_setup.rpt``), as at sign-off. So the first round's hold repair, which
since revision C also times the kit's Liberty 0.1.4 at the fast corner with 0.08 ns in hand, spent the
path's setup. Which hold endpoints those cells serve was not traced. The mend, a repeater on
``_1259_``'s wire and a hold repair that keeps this cone's setup, by ECO on the routed chip, was not run.
The late change holds every frozen cell, so it waits for the chip's mend.

Figures
-------

Release 2.2's figures from its recorded run (``runs/32_release_2v2.rst``) beside this build's. Setup
and hold are sign-off's worst over the modes and corners, flat timing is ``make flat-timing`` and
``make flat-timing-kit`` on sign-off's extraction of both levels.

==============================  =================  ===========================================
figure                          release 2.2        revision C with the history mend
==============================  =================  ===========================================
partition setup, hold           +1.840, +0.047 ns  +1.641, +0.081 ns
chip setup                      +0.347 ns          -0.048 ns (one crossing path; see above)
late change setup               +0.334 ns          -0.279 ns (the same path)
scan chains                     962 to 973 flops   963 to 975 flops (1.2%), every bit shifts
chip hold (fast; slow; shift)   +0.081 ns          +0.083; +0.138; +0.083 ns
chip power, typical, workload   39.62 mW           39.18 mW
chip static IR drop             0.21%              0.205% (2.46 mV)
chip cell area                  293,457 um2        297,280 um2 (14,638 placed cells)
flat, platform Liberty          +0.347 / +0.047    -0.048 ns setup, +0.081 ns hold
flat, kit Liberty 0.1.4         (hold +0.013 ns)   -0.185 ns setup, +0.053 ns hold (bound 0.030)
core_clk insertion, skew        3.332, 0.485 ns    2.837, 0.309 ns (0.330 ns with the spares)
``rst_n`` latest, scan shift    9.812 ns           8.261 ns (bound 7.70 ns)
nets above 80% of a limit       9 chip, 14 part.   0 and 0 (worst 72.7% chip slew, 72.5% part.)
grid EM, worst element          28.4% (Metal1)     28.00% chip Metal1, 18.34% partition Metal1
partition power                 14.06 mW           14.03 mW
partition cell area             594,209 um2        593,781 um2
flat utilisation                47.85%             47.9% (cells 891,061 um2, SRAMs 2,831,775 um2)
spare clusters                  16 and 10          16 (432 cells) and 10 (270 cells), REVISION 0x30
late change moved cells         0 of 13,859        0 of 13,930, 526 added
late change hold (fast; shift)  +0.083; +0.053 ns  +0.081; +0.081 ns
late change power, IR drop      39.68 mW, 0.21%    39.24 mW, 0.206%
late change cell area           300,557 um2        304,300 um2 (15,171 placed cells)
late change coverage            100% / 99.8%       100% of lines, 99.8% of branches
late change insertion, skew     3.332, 0.469 ns    2.868, 0.340 ns
late change ``rst_n``           (as the chip)      8.304 ns (bound 7.70 ns)
late change nets above 80%      not measured       0 (worst 78.5% slew, 76.5% capacitance)
late change grid EM             28.4%              28.04% (Metal1)
late change utilisation         47.9%              48.0% (cells 898,081 um2; 47.9999% of the core)
late change scan chains         962 to 1,012       963 to 1,015 flops (5.1%), every bit shifts
late change flat, platform      +0.334 / +0.047    -0.279 ns setup, +0.081 ns hold
late change flat, kit 0.1.4     not measured       -0.423 ns setup, +0.058 ns hold (bound 0.030)
==============================  =================  ===========================================

The partition's worst setup is chain 7's last flop to ``scan_out[7]`` (+1.641 ns): the flop drives
152 fF and two ``buf_1`` repeaters of the repair follow, one of them driving 171 fF at 1.08 ns of slew,
which costs the 0.199 ns against release 2.2. The same ``buf_1`` repeaters sit on the upper wires of the
partition's reset tree (``wire10976``, ``max_cap10974``, ``fanout11008``), which is why ``rst_n`` reaches
the line store at 8.261 ns, over revision C's 7.70 ns.

What was not run
----------------

- No clean ``make signoff RELEASE=1`` of one commit was run on revision C, and no release run.
- The stricter antenna deck (``make strict-antenna``) and the hand-off correlation were not run on this
  build.
- The chip's mend of the crossing path, by ECO on the routed chip, was not run, so neither the chip nor
  the late change is signed off. No sign-off run was made with the path listed in ``signoff/pending``.
- Which hold endpoints the ten delay cells on that path serve was not traced.
- The partition's ``buf_1`` repeaters on its reset tree and on chain 7's last wire were not mended.
