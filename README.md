# Almere-DEI

Almere-DEI is a 1080i-to-1080p deinterlacer chip in IHP SG13G2. It takes a live 1080i field on port A
(20-bit BT.1120 4:2:2) and the previous field's co-sited luma on port B, interpolates every missing pixel
along the best of 15 edge directions, blends that with the woven pixel by block motion history, and sends
1080p60 out two pixels a clock. The core runs at 87.5 MHz; the video ports run at 74.25 MHz and SPI at
12.5 MHz. The chip holds nine SRAMs, one hardened partition (`dei_edi`, the line stores and the
edge-directed interpolator) and a 96-pad ring.

![routed chip](doc/layout.png)

The picture is the routed chip of revision C with the history mend on its 3,490 um die, from the build
of `runs/35_crossing_path.rst` (`make picture`, signal wiring shown, supplies hidden): the partition on
the west as its abstract, the history SRAMs in the east channel, the output buffer SRAMs along the north
edge.

![routed partition](doc/layout_edi.png) ![late change](doc/layout_eco.png)

On the left, the routed partition `dei_edi` with its three line-store SRAMs (`make picture-edi`), and on
the right the late change's area beside the history controller (`make picture-eco`), with the new cells,
the new scan flops among them, their taps on frozen nets and clock buffers in green among the frozen
cells. The partition's picture is from the build of `runs/34_history_words.rst`, whose partition the
chip of `runs/35_crossing_path.rst` holds, and the late change's from the latter.

## Status

Main builds revision C of the base with the history mend. Releases 2.2 and earlier read history words
that no complete field had written once W grows between fields with no core reset (after fields at
W = 48, a field at W = 288 took words 1 and 2 from the SRAMs' power-up contents and could blend still
blocks for up to 15 fields), and the frozen RTL's history assertion stopped its simulation at widths of
8 modulo 128. Revision C keeps `hist_top`, the last word that complete fields have written since the
clear flag was last set, and reads every word above it as 0 (specification, Clear flag). The bench's
`width_grow` and `width_cut` cases fail on the RTL before the mend and pass on it, and `width_264` runs
on the frozen RTL (`runs/34_history_words.rst`).

The base was rebuilt with the mend from an empty build folder at 8 threads at both levels
(`runs/34_history_words.rst`). Its partition gives SIGNOFF PASS, but its chip and late change missed
setup on one path alone, the static FIELD_LINES setting (`u_reg_file/cfg_lines`) into
`u_vout_format/v_q` in the `vin_clk` domain against its 11.4 ns `max_delay`: scan capture clocks the
video flops about 1 ns after the register file, the hold repairs had put ten delay cells on that
crossing's longest path, and a `nand2_2` drove 1.9 mm on it. The chip's ECO stage now gives a long
wire on a tight path a `buf_8` beside its driver, its hold repair leaves at least 0.3 ns of setup on the
paths that it delays, it runs a third round that repairs the second's new cells on extraction, and the
final stage renames cells and nets whose names start with a digit, which `write_verilog` left
unescaped (`runs/35_crossing_path.rst`).

The chip was rebuilt with those changes from its first ECO round on, in a copy of run 34's build folder
(the partition, the chip's stages up to its routed database and the partition's sign-off as run 34 made
them), at 8 threads, and the late change on it; each level then ran through sign-off with `--record` on
that build's own files. The chip's ECO rounds ran from the flows of df71d21 and its final stage from
c663882, which differs from df71d21 only in that stage's script; the chip's earlier stages and the
partition's ran from 5ea5f15 and 80400d6, which differ from c663882 only in files that those stages do
not read. The later commits change only documents, the run record, pictures, the recorded figures, the
open items and a comment in `eco.tcl`. The chip gives SIGNOFF PASS (29 checks, LVS 26 of 26 and DRC 3 of 3
among them), with the partition's SIGNOFF PASS of run 34 on the same partition build. The late change gives SIGNOFF PASS (30 checks, `frozen` 7 of 7, LVS 26 of 26 and
DRC 3 of 3 among them). The FIELD_LINES crossing is closed at both. Revision C is signed off at all three
levels on this build, but three of its own targets stay open (below), and no clean `make signoff
RELEASE=1` of one commit has been run on it.

| figure | target | release 2.2 | revision C, chip | revision C, late change |
|---|---|---|---|---|
| partition setup / hold | met | +1.840 / +0.047 ns | +1.641 / +0.081 ns (SIGNOFF PASS, 27 checks, run 34) | as the chip |
| setup, slow, OCV | met | +0.347 ns | +0.633 ns (the output window's late end, `vout_p1[9]`) | +0.611 ns (the same output) |
| FIELD_LINES crossing (`cfg_lines` to `v_q`) | met | | +0.978 ns (-0.048 ns on run 34) | +0.721 ns (-0.279 ns on run 34) |
| hold | met | +0.081 ns | +0.083 ns (fast, functional) | +0.081 ns (fast, scan shift) |
| flat timing, platform / kit Liberty 0.1.4 | met, kit hold 0.030 ns | +0.347 / hold +0.013 ns | setup +0.454 / +0.418 ns, hold +0.081 / +0.052 ns | setup +0.454 / +0.418 ns, hold +0.081 / +0.057 ns |
| core_clk insertion / skew | 3.0 ns (plan) / 0.6 ns | 3.332 / 0.485 ns | 2.837 / 0.309 ns | 2.837 / 0.309 ns |
| `rst_n` latest arrival, scan shift | 7.70 ns (revision C) | 9.812 ns | 8.261 ns, not met | 8.342 ns, not met |
| nets above 80% of slew or capacitance limit | none | 9 chip, 14 partition | none (worst 72.7% chip, 72.5% partition) | two, not met: 80.5% slew (frozen `net3689`), 89.8% capacitance (the late change's `net5669`) |
| grid electromigration, worst element | within the limit | 28.4% | 28.00% (chip Metal1), partition 18.34% | 28.05% |
| power, typical, workload | | 39.6 mW (+14.0 mW partition) | 39.18 mW (+14.03 mW partition) | 39.24 mW |
| static IR drop | 3% | 0.21% | 0.21% (2.47 mV) | 0.21% (2.47 mV) |
| utilisation | 48% | 47.9% | 47.9% (891,155 um2 of cells) | 48.0015%, not met (898,202 um2, 116 um2 over) |
| scan chains | balanced within 10% | 962 to 973 flops | 963 to 975 flops (1.2%), every bit shifts | 963 to 1,015 flops (5.1%), every bit shifts |
| moved cells (late change) | 3% | 0 of 13,859 | | 0 of 13,935, 528 added |

The `rst_n` arrival misses revision C's 7.70 ns because the partition's repair put `buf_1` repeaters on
the upper wires of its reset tree. The late change misses two more of revision C's own
targets, each listed in `signoff/pending`: flat utilisation reads 48.0015%, 116 um2 over the 48.0% target
(run 34's late change had 5 um2 to spare, and the chip's four long-wire buffers take 94 um2, three of them
on nets with +0.8 ns of setup), and two nets stand above 80% of a limit (a frozen scan-enable `buf_1`
that its reroute lengthened, at 80.5% of slew, and its own `eco_fanout5671`, at 89.8% of capacitance).
The four-state reset check, the width runs and scan shift pass at both chips, and the spare clusters read
REVISION 0x30 at the chip and 0x31 with the late change.

Revision C is not released. Release 2.2 (commit ad46563) stays the last release of all three levels and
carries the history defect above; the table below is release 2.2's. `signoff/pending` holds what revision
C still misses.

**Release 2.2 is signed off and released at all three levels, the partition `dei_edi`, the chip
`almere_dei` and the late change `almere_dei_eco`, from the sources and flows of commit ad46563** (the
commits up to 709d619 change only the recorded figures, the open items and the documents). At its
release `signoff/pending` was empty. The figures come from one `make signoff THREADS=8 EDI_THREADS=8 RELEASE=1` from a fresh clone
of ad46563 with an empty `build/`, whose sign-off step at each level is the release run (`signoff run
--release`) on that build's own files (`runs/32_release_2v2.rst`). The clone was moved on to d1fecd8
(recorded figures) and 4b0f2b8 (open items), which change only `runs/signoff.csv` and `signoff/pending`,
files that no make rule reads. The partition's and the chip's release runs gave SIGNOFF PASS
(28 and 30 checks, release true; `lock` is not applicable in a clone without the locked limits, and
passes at all three levels in the working checkout). The late change's release step in that invocation was stopped, since it
had started while the clone still held release 2.1's pending row for its `electrical` check, which
sign-off fails once nothing fails under it; the late change's release run by hand on the same build's own
files, after the move, gave SIGNOFF PASS (31 checks, release true). Every project check passed at the
chip and at the late change. The stricter antenna deck marks no gate on the chip's GDS (release 2.1's, equal by `strmcmp`) nor on the late change's GDS, so no
gate is above the specification's 200 (`make strict-antenna`; the late change's on the first build's GDS,
which `strmcmp` finds equal to the clean run's).

Release 2.2 changes only the late change's flow from release 2.1, whose late change had failed its
release on `electrical` alone: the frozen net `u_blender/_0000_`, a `nand2_1` driving about 900 um to
`u_blender/out_interp[10]`, read 2.624 ns of slew against the 2.507 ns limit after the late change's
router had rerouted it. The late change's second round now takes every frozen net over its slew limit on
the first round's extraction and lets the resizer buffer it with a 10% margin, its driver and loads held
in place and size (`flow/almere_dei_eco/eco_timing.tcl`). On this chip that adds one `buf_1` beside the
driver: the flop's input now sees 1.03 ns, the late change's setup between registers rose from +0.245 to
+0.893 ns, and no other check's worst slack lost anything. The partition and the chip are release 2.1's,
byte for byte.

**Release 2.1 (commit 515e3cf, record `runs/31_release_2v1.rst`)** changed only the chip's flow from
release 2.0: the chip got the partition's two antenna rules, a diode beside every signal-driven input of
its six SRAMs before global route (332 diodes), and, after each ECO round and the late change's, a diode
beside every gate within 5% of its cumulative limit and beside every SRAM input whose net has none. On
release 2.0 the stricter deck had marked 4 gates on two chip nets at 200.3 and 200.4, one inside an
output-buffer SRAM; both nets now carry a diode. It signed off and released the partition and the chip;
its late change's release failed on `electrical` alone, as above, so release 2.0 (commit 44f1181) stayed
the last release of the late change until 2.2.

**Release 2.0 (commit 44f1181 for its sources and flows, record `runs/30_release_2v0.rst`)** is revision B
of the base. What changed from release 1.1:

1. Spare cells for metal-only fixes: 16 clusters of 21 cells in the partition and 10 in the chip (two
   scan flops, a clock gate, a lockup latch, four NAND2, four NOR2, two inverters, two MUX2, two XOR2, two
   AOI21, a buffer, and their ties), placed and fixed at the floorplan, the flops clocked by the tree and
   stitched onto the chains (`flow/common/spares.tcl`; `make spare-list` lists them from each routed
   database and holds them to the specification).
2. A REVISION register at SPI address 0x09: 0x20, and 0x21 with the late change, whose bit 0 changes by
   one Via1 in a stage of its own (`make revision-via`).
3. Antenna protection at the line stores: SRAM ties beside their pins, a diode at every signal-driven
   SRAM input, and diodes at gates within 5% of the limit. The stricter antenna deck marks no gate on the
   partition's GDS, where it marked 18 on release 1.1; on release 2.0's chip GDS it still marked 4 gates
   on two chip nets (200.3 and 200.4), which release 2.1 mends.
4. The partition's timing views are written from sign-off's scaled extraction, one session a corner, and
   the chip is built and signed off against them.
5. The chip's hand-off models carry sign-off's 5% input derates and time the video outputs against
   `vout_clk`; `make handoff-correlation` holds them to sign-off by port group (largest difference
   0.126 ns, at the video outputs' hold).
6. The late change is applied on revision B's routed chip as before: 0 of 13,859 frozen standard cells
   moved, resized or removed, 538 added.

The RTL of the base changed for revision B only by the REVISION register (`rtl/revision_tie.sv` and its
read in the register file). In the table, every figure comes from release 2.2's clean run of ad46563
(`runs/32_release_2v2.rst`), whose partition and chip are release 2.1's byte for byte; release 2.1's
figures are in `runs/31_release_2v1.rst`, release 2.0's in `runs/30_release_2v0.rst` and release 1.1's
in `runs/28_release_1v1.rst`.

| target | specification | chip (3,490 um layout) | late change (ECO) | where |
|---|---|---|---|---|
| core clock, slow corner, OCV | 87.5 MHz (11.43 ns) | partition +1.840 ns; chip +0.347 ns (output window's late end), +0.747 ns between registers; flat +0.347 ns | +0.893 ns between registers, +0.334 ns (output); flat +0.334 ns | sign-off runs, `make flat-timing` |
| hold | met | partition +0.047 ns; chip +0.114 ns (slow) and +0.081 ns (fast), shift +0.060 ns; flat +0.114 / +0.047 ns, shift +0.047 ns (inside the partition) | +0.114 ns (slow) and +0.083 ns (fast), shift +0.053 ns; flat +0.114 / +0.047 ns, shift +0.047 ns | sign-off runs, flat |
| throughput | 2,593 core cycles a line | 2,258 (`FIGURE line_cycles`) | 2,258 | bench workload |
| line-store read to blended pixel | 15 cycles | 13 at most, asserted on every word | as frozen | bench assertions |
| cells | about 30,000 (22,500 partition, 8,000 chip) | 31,038 logic cells at synthesis (22,897 partition, 8,141 chip), N_DIR = 15; 14,549 placed at the chip and 29,858 in the partition, 702 spare cells and 332 SRAM-input diodes among them; the locked ceilings of 45,000 and 16,000 are twice the estimates | chip 8,964 at synthesis; 539 cells added in layout (one of them the slew repair's buffer) | synthesis, sign-off `placement`, `make eco-moved` |
| moved cells (late change) | at most 3% | | 0 of 13,859 | `make eco-moved` |
| outline | die at most 3,490 um square (goal) | 3,490 x 3,490 um, core 7,770,544 um2 | as frozen | sign-off `goals` |
| utilisation | 48% | 47.9% (47.85%) flat on the routed levels, spares and diodes included | 47.9% | `make utilisation` |
| core clock insertion / skew | 3.5 ns / 0.6 ns (plan: 3.0 ns) | 3.332 ns / 0.485 ns over 6,803 flops of both levels, slow corner | 3.332 ns / 0.469 ns | `make clock-insertion`, flat |
| routing | no overflow, clean | 0 global-route overflow, 0 router markers and 0 antenna nets at both levels; signals on Metal1 to Metal5 | sign-off's routing and antenna checks pass | sign-off `routing`, `antenna` |
| output window | 1.0 to 6.5 ns after vout_clk | 3.20 to 5.75 ns at slow, 1.24 to 2.55 ns at fast, on sign-off's parasitics | output setup and hold pass in sign-off | `vout_window.tcl`, sign-off |
| static IR drop | 3% per rail (1% partition, 2% chip) | partition 0.03%; chip 0.21% from the supply pads | 0.21% | sign-off `ir` |
| supply current density (DC electromigration) | within the technology's limits: SG13G2 Process Specification Rev. 1.2, section 2.15, derated to 125 C by 0.50 (an estimate) | worst element 28.4% of its limit (a Metal1 rail, VDD, fast corner, 21.3 mA); partition 17.6%; straps at most 12.1%, TopMetal1 6.3%, TopMetal2 6.2%, via cuts at most 4.6% | 28.4% | `make em`, `make eco-em` (on release 2.2's databases, after its release) |
| slew and capacitance margin | (revision C plan: every internal signal net within 80% of its limits at slow, on sign-off's extraction) | not met by release 2.2: 9 chip nets above 80% (worst 92.6% of slew at `u_ob3`'s A_DIN[4], 90.0% of capacitance), 14 in the partition (worst 99.3% of slew at `u_ls0`'s A_DIN[0], 91.3% of capacitance) | not measured | `make net-shares`, `make net-shares-eco` (on release 2.2's databases, after its release) |
| power, typical, workload | | 39.6 mW (chip level; the partition adds 14.0 mW) | 39.7 mW | sign-off `power` |
| scan | 8 chains, balanced within 10% | 962 to 973 flops a chain (1.1%), spare flops included; every bit shifts through on the routed netlists | 962 to 1,012 flops (4.9%), the 40 new scan flops in chain 0; every bit shifts through | `make scan-shift` |
| reset | no output unknown after reset | none unknown (`make reset-x`, Icarus, four-state) | none unknown on the patched RTL; width runs at W = 8 modulo 128 pass | RTL |
| DRC, LVS | clean | partition clean; chip LVS 26 of 26, DRC 3 of 3 (back-end, front-end and density rules; the kit's extra rules are left out of a release at this size) | LVS 26 of 26, DRC 3 of 3, `electrical` 19 of 19 | sign-off runs |
| antennas across the partition's edge | (sign-off does not check them) | partition GDS and chip GDS: no gate marked by the stricter deck (release 2.0's chip: 4 gates at 200.3 and 200.4) | no gate marked | `make strict-antenna` |
| coverage | 90% lines and branches | 100% of both at each level | 100% of lines, 99.8% of branches | sign-off `coverage`, which CI runs on the chip and on the late change with its width runs |

Weaknesses of release 2.2, which no check of the specification fails and which stay listed:

- The blender's `out_interp` flops stand about 900 um north of the blender's logic, beside the output
  buffer, and in the chip a `nand2_1` drives each of those wires: `out_interp[10]`'s net carries 238 fF
  at 2.20 ns of slew, 88% of its 2.507 ns limit, and the setup between registers is +0.747 ns (+1.090 ns on
  release 2.0, whose repair had placed a long-wire buffer differently); the output window, +0.347 ns,
  still bounds the chip's clock. The late change buffers that net after its reroute (above), but the chip
  was not rebuilt for it: region constraints for the blender's output flops or a repeater at the chip's
  own repair were not tried (`runs/31_release_2v1.rst`, `runs/32_release_2v2.rst`).
- The late change's slew repair buffers only frozen nets that are over their limit on the first round's
  extraction. A frozen net that the later antenna round reroutes is not looked at again by the flow;
  sign-off's `electrical` check reads it.
- The core clock's insertion rose from 2.945 ns (release 1.1) to 3.332 ns, over the plan's 3.0 ns and
  within the specification's 3.5 ns. Four spare clusters hang 12 clock sinks on the centre tap, whose tree the tree
  builder made three buffer stages deeper, and every other tap was delayed to match its latest group.
  SCLK follows the same target. A spare flop's clock gate could be moved to a shallower leaf; it was not
  tried (`runs/30_release_2v0.rst`).
- The reset's fanout buffering is made of `buf_1` cells by the flow's repair: in scan shift, `rst_n`
  reaches `u_vin_fifo`'s clock gate enable at 9.81 ns against its 11.4 ns `max_delay` on release 2.0
  (7.70 ns on release 1.1), with one `buf_1` driving 286 fF at 1.79 ns of slew (`runs/30_release_2v0.rst`);
  on release 2.1 that check's slack is +1.252 ns against +1.254 ns.
- Both levels are built and signed off on the flow platform's standard-cell Liberty (revision 0.1.3).
  Timed flat on the kit's revision 0.1.4 (`make flat-timing FLAT_CELLS=kit`), release 2.1's chip passes
  with less margin: +0.289 ns setup and +0.029 ns hold at the fast corner in functional mode, and
  +0.013 ns hold in scan shift at the fast corner (`runs/31_release_2v1.rst`; release 2.0's layout had
  +0.010 ns there).
- Survivors of the mutant checks: chip 7, 19 and 21 and partition 24, 98 and 110 change nothing at the
  ports for inputs that the interface allows (`runs/13_mutants.rst`). Their invariants are asserted in
  the late change's RTL and hold on every run, but the mutant check simulates the RTL without assertions,
  so they catch none of them. Partition survivor 12 is caught by the partition's own bench, which a
  release does not count. The late change's survivor 95 needs a field bit that changes while a line pair
  waits, which the interface rules out; its invariant is asserted (`runs/25_survivor_invariants.rst`).
- The width runs form a second bench of the late change, since sign-off allows twelve runs a bench and
  the late change has twelve. Sign-off runs them in its coverage and mutant checks, not on the netlists,
  and a release does not count them; `make eco-checks` runs them too.
- The late change's scan segment is inserted by location; the frozen net that it taps is named in
  `[frozen]`'s reason and in the ECO stage's log, not under `except`, since `[frozen]` keeps no netlist and
  sign-off fails an `except` name that matches no change.
- The REVISION register has no toggle-coverage exclusion as the plan asks: sign-off's coverage counts
  lines and branches, the wrapper has neither, and an exclusion that matches no point fails.
- The spare clusters carry five tie-low cells and one tie-high each, where the plan has one tie, since
  the kit's fanout limit of 8 binds them.

The bench passes all twelve runs at both levels and on the routed netlists; the mutant check catches 27 of
30 at the chip (bar 26) and 20 of 20 in control logic (bar 14), and 28 of 30 at the partition in a release
(18 of 20 in control logic). The partition's own bench (`tests/dei_edi_tb.sv`, an extra bench of its
configuration) is not counted by a release and does not run in sign-off's netlist simulation.

**Release 1.1 (commit 8a88e3b)** changed only the late change and the hand-off of release 1.0: the history
controller's assertion at line widths of 8 modulo 128, full scan for the late change's 40 registers, the
survivors' invariants, and one extraction a corner for the hand-off. One clean `make signoff` of 5cd4e68
gave SIGNOFF PASS at all three levels; `signoff run --release` passed at the partition and the chip on
byte-identical layouts, and the late change's release run on that clean build's own files was not made
(ended by the out-of-memory killer with three chip-level runs side by side), so it stood on the identical
build of `runs/27_eco_scan.rst` (`runs/28_release_1v1.rst`). Release 1.1 is built from its commit: clone
the repository, `git checkout 8a88e3b`, and run `make signoff THREADS=8 EDI_THREADS=8` with an empty
`build/`.

**Release 1.0 (commit f7c3c0b)** signed off at all three levels from one clean `make signoff` of e6b38a6,
on layouts byte-identical to those of the first clean run (661c942), with `signoff run --release` passing
at each level (`runs/23_release.rst`). The RTL of the base was frozen at commit 37f693e.

## Using it

The test command, which CI runs (`.ci/run`):

    make test

It runs two branches side by side. The first patches the late change's sources from `eco/`
(`make eco-rtl`), so that a patch that no longer applies to the frozen sources fails at once. It then runs
`signoff run --only lock,design,bench,mutants,coverage` on seven threads, for the frozen chip
(`signoff/almere_dei.toml`) and for the late change (`signoff/almere_dei_eco.toml`). The coverage and
mutant checks of each also run its second bench: `width_264` and `width_grow` on the frozen chip, the
five width runs, `width_grow` and `width_cut` on the late change. The second branch runs on one thread. It
synthesises and places `dei_edi`, holds the placement to `scripts/check_placed.tcl` (a constraint that
matches nothing, an unconstrained endpoint, an illegal macro, an unconnected supply) and
`scripts/check_floorplan.py` (utilisation, halos, pin sides, macro orientation, chains, routing layers),
and runs `signoff run --early` on the placed partition, on the chip's synthesised netlist and on the late
change's (`make eco-synth`). It fails if any step fails. `.ci/run` gives it eight threads: on a clean
clone of 151723e, with an empty HOME and layout runs beside it, it passed in 12 minutes 43 seconds, within
CI's 20-minute aim (on four threads, on f4f27a5, it had taken 21 minutes 30 seconds).

    make signoff

rebuilds both levels from the sources to GDS (`make edi-gds`, the partition's views from its routed
database, `make chip-final`), runs `signoff run` at each level, and then the project's own checks: flat
timing over both levels on the platform's and the kit's Liberty (`make flat-timing flat-timing-kit`),
core_clk insertion and skew from it (`make clock-insertion`, against the plan's 3.0 ns), `rst_n`'s
latest arrival in scan shift (`make reset-arrival`, against revision C's 7.70 ns), the nets'
slew and capacitance shares (`make net-shares`), the grid's electromigration (`make em`), the shift
simulation through the eight chains (`make scan-shift`), the four-state reset check (`make reset-x`) and
flat utilisation (`make utilisation`). It then builds the late change
on the frozen chip's routed database (`make eco-rtl eco-final`), counts moved cells (`make eco-moved`),
runs `signoff run signoff/almere_dei_eco.toml` and the project's checks on the ECO (`make eco-checks`,
which adds the width runs of `scripts/history_runs.sh` to the chip's checks).
Branches that share no file run side by side (the partition's sign-off beside the chip's stages; the
chip's GDS and sign-off beside the late change), each logged under `build/signoff_all/`. Pin the thread
count, since a run repeats exactly only at the same count: `make signoff THREADS=8 EDI_THREADS=8`. It
fails if any step fails. The chip's flow no longer names cells of one database:
its ECO stage (`flow/almere_dei/eco.tcl`, three rounds) finds its work in its own reports on the flow's
extraction, scaled to sign-off's corners. `make signoff RELEASE=1` makes each level's sign-off step its
release run (`signoff run --release`) on the same build. Its last run from an empty `build/` took 4 hours 15 minutes on this 15-core machine, beside other runs, and is recorded in `runs/32_release_2v2.rst`.
A release reads the recorded figures in `runs/signoff.csv`: after a change that moves them, renew them
from the build with `signoff run signoff/NAME.toml --only CHECKS --record` (with `bench` among the checks
whenever `power` is, since power takes its activity from the bench) and commit the file. A chip-level
sign-off run takes 12 to 13 GB: three side by side, with the antenna deck, ran this 48 GB machine out of
memory.

Other targets: `make edi-place`, `edi-cts`, `edi-grt`, `edi-route`, `edi-final`, `edi-gds`,
`edi-abstract` (`EDI_ABSTRACT_SOURCE=6_final` for the routed views), `chip-place`, `chip-cts`, `chip-grt`,
`chip-route`, `chip-final` (through the three ECO rounds `6_3_eco`, `6_4_eco` and `6_5_eco`), `handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels from
their routed databases, into `build/handoff/`, with one extraction a corner), `handoff-eco` (the same for
the late change's database), `handoff-compare` (each hand-off SPEF against sign-off's, and the chip
models' port slack beside sign-off's),
`handoff-correlation` (the chip models' port slack against sign-off's, by port group and corner),
`em` and `eco-em` (DC electromigration of the VDD and VSS grids of the partition and the chip, or of the
partition and the late change, from OpenROAD's static grid analysis at the corner that draws the most,
into `build/em/` and `build/em_eco/`; `EM_LIMIT_SCALE_<layer>` scales a layer's limit), `net-shares` and
`net-shares-eco` (every internal signal net's slew and capacitance as a share of its limit at slow, on
sign-off's extraction, with each level's ten highest; fails above 80%), `flat-timing-kit` (flat timing
on the kit's standard-cell Liberty 0.1.4, which asks for 30 ps of hold), `reset-arrival` (`rst_n`'s
latest arrival at a `max_delay` endpoint, flat, in scan shift at slow; release 2.2: 9.812 ns),
`spare-list` and `spare-list-eco` (the spare clusters and REVISION bits listed from each routed level and
held to the specification), `revision-via` (the late change's via edit: only Via1 changes around the
REVISION bits, and only in bit 0), `pinout` (writes `doc/pinout.rst` from the routed chip), `eco-rtl`, `eco-synth`, `eco-route`,
`eco-final` (the late change: patched sources, their synthesis, the ECO on the frozen routed database,
its GDS; the late change is `eco/late_change.patch` and then `eco/bench_invariants.patch`), `eco-moved`
(frozen standard cells moved, resized or removed, against 3%), `eco-checks` (the project's scripts on the
ECO), `history-runs` (the width runs with the history controller's access trace), `strict-antenna` (the kit's antenna deck made stricter, on the chip GDS; about three hours) and `strict-antenna-trace` (the instance and input nets of each gate it marks), `picture`, `picture-edi`, `picture-eco`, `design-json` (writes `design.json`
and `designs/dei_edi.json` from the RTL folders). `THREADS` sets the thread count (default 4). `build/` may be a link to a cache
folder; a stage is redone when the content of its inputs changes.

## Tools

The machine's `signoff` command (version 1.6d) is the project's sign-off; its configurations are
`signoff/almere_dei.toml` and `signoff/dei_edi.toml` with the specification's limits beside them, and
`signoff/almere_dei_eco.toml` for the late change (the chip's limits and a `[frozen]` table). The flow uses
OpenROAD-flow-scripts for synthesis (Yosys with `read_slang`), then the project's own OpenROAD stages. The
chip GDS takes the kit's seal ring and metal fill, and an Activ and GatPoly fill of the project's own
(`scripts/chip_fill_feol.py`), since the kit's step for those layers does not end on this die. Both
levels' GDS get a Metal1 to Metal5 fill of the project's own (`scripts/fill_metal.py`) where the kit's
squares find no room. The late change's cone search (`scripts/eco_cones.py`) calls the z3 solver, and
`make eco-rtl` needs `patch`. The bench and the shift simulation run in Verilator, the reset check in Icarus, and flat timing in OpenSTA. The IHP
SG13G2 PDK and the ORFS platform are read where they are installed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `rtl/edi/` | chip and partition RTL, one module a file |
| `tb/`, `model/`, `tests/` | testbench, reference model, generated test vectors and their generator, the reset and shift benches |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the floorplan, grid, scan, placement and view stages of each level |
| `scripts/`, `mk/` | the project's own checks and build scripts, and their make rules |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes, pinout |
| `runs/` | the run table and a record of each run that decided something |
