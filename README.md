# Almere-DEI

Almere-DEI is a 1080i-to-1080p deinterlacer chip in IHP SG13G2. It takes a live 1080i field on port A
(20-bit BT.1120 4:2:2) and the previous field's co-sited luma on port B, interpolates every missing pixel
along the best of 15 edge directions, blends that with the woven pixel by block motion history, and sends
1080p60 out two pixels a clock. The core runs at 87.5 MHz; the video ports run at 74.25 MHz and SPI at
12.5 MHz. The chip holds nine SRAMs, one hardened partition (`dei_edi`, the line stores and the
edge-directed interpolator) and a 96-pad ring.

![routed chip](doc/layout.png)

The picture is the routed chip on its 3,490 um die, the released layout, from the database that the
clean `make signoff` of commit 661c942 built and that of e6b38a6 built again byte for byte (`make picture`,
signal wiring shown, supplies hidden): the partition on the west as its abstract, the history SRAMs in
the east channel, the output buffer SRAMs along the north edge.

![routed partition](doc/layout_edi.png) ![late change](doc/layout_eco.png)

On the left, the routed partition `dei_edi` with its three line-store SRAMs (`make picture-edi`, from the
database that signed off at dbb5404; both clean runs built a partition with the same figures, the second
byte for byte the same as the first). On the right, the late change's area beside the history controller
(`make picture-eco`, from release 1.1's build in `runs/27_eco_scan.rst`), with the new cells, the new
scan flops among them, their taps on frozen nets and clock buffers in green among the frozen cells.

## Status

**Revision B, to be released as 2.0, is in progress on main and not signed off; release 1.1 (commit
8a88e3b) is the current release, and the figures and table below are release 1.1's.** Revision B
rebuilds the base with spare cells for metal-only fixes (16 clusters of 21 cells in the partition, 10 in
the chip), a REVISION register at SPI address 0x09 whose bits are set by one Via1 each (0x20, and 0x21
with the late change), antenna diodes at the line-store SRAM inputs with the SRAM ties beside their pins,
the partition's timing views from sign-off's scaled extraction, and chip hand-off models that carry the
5% input derates and time the video outputs against `vout_clk`. Its first build, stage by stage in one
build folder from the flows of commits 56bb309 (chip and late change) and ebd4411 (partition), is
recorded in `runs/29_revision_b.rst`. Its partition gives SIGNOFF PASS (28 checks,
setup +1.194 ns, hold +0.068 ns), and the stricter antenna deck marks none of the partition's gates,
where it marked 18 on release 1.1. The chip passes 27 checks, DRC and LVS among them (setup +0.503 ns,
hold +0.050 ns, 47.9% utilisation with the spares), and fails placement and parasitics on the REVISION
straps, which that build drew as special wiring, and `levels`, since it read an earlier partition's
failing report. The flow now draws the straps as routing; a copy finalised that way passes placement and
leaves one tie net with partial parasitics. The late change moves none of the 13,831 frozen cells, sets
REVISION to 0x21 by one Via1, passes 28 checks and fails the same three. What stands open is in `signoff/pending`. Release 1.1 is built from its commit: clone the repository, `git checkout 8a88e3b`,
and run `make signoff THREADS=8 EDI_THREADS=8` with an empty `build/`.

**Release 1.0 (commit f7c3c0b) is signed off and released** at the partition `dei_edi`, the chip
`almere_dei` and the late change `almere_dei_eco`. One `make signoff THREADS=8 EDI_THREADS=8` from a clean
checkout of commit e6b38a6 with an empty `build/` gave SIGNOFF PASS at all three levels (29, 31 and 32
checks) with every project check passing, on layouts byte-identical to those of the first clean run
(661c942), and `signoff run --release` passed at each level (`runs/23_release.rst`).

**Release 1.1 (commit 8a88e3b, whose figures come from the clean `make signoff` of commit
5cd4e68) is signed off at all three levels, and released at the partition and the chip; the late
change's release run on the clean build's own files is open.** It changes only the late change and the
hand-off. The partition and the frozen chip keep their sources, layouts and figures. What changed from
1.0:

1. The history controller's fault at line widths of 8 modulo 128. At W = 264, 648, 1,032, 1,416 and
   1,800, release 1.0's RTL simulation stopped on the assertion "history word done while the sequence is
   busy" in the first history line. The line's last word then closes at step 7 of the word before's
   access sequence, whose steps 5 to 8 make no access, so no history read or write is lost, late or
   misdirected and the hardware is right. The assertion was wrong. The late change's patch now asserts
   that a word closes only after the sequence's last access, and five bench runs, one at each such width,
   match the model on every pixel with a history that is not all zero. They fail on release 1.0's RTL
   (`runs/26_history_width.rst`).
2. Full scan for the late change. Its 40 new registers are scan flops behind test-enabled clock gates, in
   one segment of chain 1 inserted by location after `u_reg_file/line_cycles[4]`. The chains hold 956 to
   1,004 flops (4.8% apart), every bit shifts through every chain on the ECO's routed netlist, and the
   shift simulation now fails any register without scan (`runs/27_eco_scan.rst`).
3. The invariants behind the mutant survivors are asserted in the late change's RTL copies. They hold on
   every run and catch none of the survivors, as their arguments say (`runs/25_survivor_invariants.rst`).
4. The hand-off extracts each level at each corner in a run of its own, scaled as sign-off scales it, and
   builds each corner's Liberty from that corner's SPEF. Every hand-off SPEF equals sign-off's
   (`runs/24_handoff_corners.rst`).

One `make signoff THREADS=8 EDI_THREADS=8` from a fresh clone of commit 5cd4e68 with an empty `build/`
rebuilt the partition, the frozen chip and the late change and gave SIGNOFF PASS at each level (28, 30
and 31 checks; `lock` is not applicable in a clone without the locked limits, and passes in the working
checkout), with every project check passing (`runs/28_release_1v1.rst`). The partition and the chip came
out byte-identical to release 1.0's (`md5sum` of the databases, `strmcmp` of the GDS), and the late change
identical to the build of `runs/27_eco_scan.rst`. It moved, resized or removed none of the 14,770 frozen
standard cells and added 519. Its project checks pass: flat timing in both modes at both corners,
core_clk insertion 2.960 ns with 0.473 ns of skew, the scan shift, the reset check, the width runs and
47.9% utilisation. `signoff run --release` gave SIGNOFF PASS, release true, at the partition and the chip
on layouts byte-identical to this run's. The late change's release run on a copy of this run's files
was ended by the system's out-of-memory killer after 41 minutes, with three chip-level sign-off runs
side by side, and it was not run again within the session. On the build of `runs/27_eco_scan.rst`, whose
routed database, netlist and GDS are identical to this run's and whose synthesis netlist predates the
invariants patch (8,892 cells against 8,944), the late change's release run gave SIGNOFF PASS (32
checks, release true). The late change's release on the clean build stands open in `signoff/pending`.

MISO's falling-edge shift register is listed as clocked apart for pin timing (`[[timing.offset]]`): in
scan shift its clock arrived 1.506 ns after the mean of the port registers, against 1.5 ns, on the
layout of 78073f7.

The RTL was frozen at commit 37f693e. In the table, the chip's figures come from the clean `make
signoff` of commit e6b38a6 (`runs/23_release.rst`), which that of 5cd4e68 repeated byte for byte, and
the late change's from the clean `make signoff` of commit 5cd4e68 (`runs/28_release_1v1.rst`).

| target | specification | chip (3,490 um layout) | late change (ECO) | where |
|---|---|---|---|---|
| core clock, slow corner, OCV | 87.5 MHz (11.43 ns) | partition +0.70 ns; chip +0.265 ns (output window's late end), +0.529 ns between registers; flat +0.265 ns | chip +0.265 ns (output), +0.527 ns between registers; flat +0.265 ns | sign-off runs, `make flat-timing` |
| hold | met | partition +0.065 ns; chip +0.168 ns (slow) and +0.064 ns (fast), shift +0.050 ns; flat +0.168 / +0.064 ns, shift +0.050 ns | chip +0.168 ns (slow) and +0.076 ns (fast), shift +0.063 ns; flat +0.168 / +0.065 ns, shift +0.063 ns | sign-off runs, flat |
| throughput | 2,593 core cycles a line | 2,258 (`FIGURE line_cycles`) | 2,258 | bench workload |
| line-store read to blended pixel | 15 cycles | 13 at most, asserted on every word | as frozen | bench assertions |
| cells | about 30,000 (22,500 partition, 8,000 chip) | 31,059 logic cells at first synthesis (22,897 partition, 8,162 chip), N_DIR = 15; the locked ceilings of 45,000 and 16,000 are twice the estimates | chip 8,944 at synthesis (8,677 frozen); 519 cells added in layout | synthesis, `make eco-moved` |
| moved cells (late change) | at most 3% | | 0 of 14,770 | `make eco-moved` |
| outline | die at most 3,490 um square (goal) | 3,490 x 3,490 um, core 7,770,544 um2 | as frozen | sign-off `goals` |
| utilisation | 48% | 47.8% flat on the routed levels | 47.9% | `make utilisation` |
| core clock insertion / skew | 3.5 ns / 0.6 ns (plan: 3.0 ns) | 2.945 ns / 0.478 ns over 6,751 flops of both levels, slow corner | 2.960 ns / 0.473 ns | `make clock-insertion`, flat |
| routing | no overflow, clean | 0 global-route overflow, 0 router markers and 0 antenna nets at both levels; signals on Metal1 to Metal5 | sign-off's routing and antenna checks pass | sign-off `routing`, `antenna` |
| output window | 1.0 to 6.5 ns after vout_clk | 3.00 to 5.84 ns at slow, 1.15 to 2.52 ns at fast, on sign-off's parasitics | output setup and hold pass in sign-off | `vout_window.tcl`, sign-off |
| static IR drop | 3% per rail (1% partition, 2% chip) | partition within its 1%; chip 0.20% from the supply pads | 0.20% | sign-off `ir` |
| power, typical, workload | | 38.2 mW (chip level; the partition adds 13.7 mW) | 38.2 mW | sign-off `power` |
| scan | 8 chains, balanced within 10% | 956 to 967 flops a chain (1.1%), every bit shifts through on the routed netlists | 956 to 1,004 flops (4.8%), the 40 new scan flops in chain 1; every bit shifts through | `make scan-shift` |
| reset | no output unknown after reset | none unknown (`make reset-x`, Icarus, four-state) | none unknown on the patched RTL; width runs at W = 8 modulo 128 pass | RTL |
| DRC, LVS | clean | partition clean; chip LVS 26 of 26, back-end, front-end, well and density rules clean (Pad.fR noted); lowest 800 um window of metal and fill 33.0% (Metal3) on the layout of 78073f7 | LVS 26 of 26, DRC clean with density (Pad.fR noted) | sign-off runs, `runs/14_metal_fill.rst` |
| coverage | 90% lines and branches | 100% of both at each level | 100% of lines, 99.8% of branches | sign-off `coverage`, in CI |

Weaknesses of release 1.1, which no check of the specification fails and which stay listed (revision B
addresses the first, third and fourth on main, `runs/29_revision_b.rst`):

- Sign-off does not check antennas on nets across the partition's edge or into the output pads. The
  kit's antenna deck made stricter (`make strict-antenna`) found the same 18 gates on the released chip
  GDS (177 minutes, `runs/23_release.rst`) and on release 1.1's late-change GDS (206 minutes,
  `runs/28_release_1v1.rst`), at ratios up to 218.7 against the limit of 200, none with a diode and
  none over the 220 that sign-off's notes for the kit allow. `make strict-antenna-trace` places all 18
  inside the partition: 12 within the outlines of its three line-store SRAMs, 6 in three standard
  cells, and no input net of those instances reaches the partition's edge. The trace now names each
  gate's pin, net and driver: four tied inputs of the west SRAM whose ties lay some 450 um away, two
  SRAM address inputs and two standard-cell nets with long Metal4 runs. On revision B's partition GDS
  the stricter deck marks no gate (`runs/29_revision_b.rst`).
- Both levels are built and signed off on the flow platform's standard-cell Liberty (revision 0.1.3).
  Timed flat on the kit's revision 0.1.4, the released layout passes with less margin: +0.199 ns setup,
  +0.033 ns hold in functional mode, and +0.014 ns hold in scan shift at the fast corner
  (`runs/23_release.rst`); the layout of 78073f7 had missed that hold by 19 ps. Release 1.1's late change
  passes there too, with +0.199 ns setup, +0.045 ns hold and +0.030 ns hold in scan shift
  (`runs/27_eco_scan.rst`).
- The partition's timing views, which the chip's sign-off reads, are written from the flow's unscaled
  extraction at every corner (`flow/dei_edi/abstract.tcl`), where sign-off scales it per corner. Timed
  flat with views from the scaled extractions, the worst slack of each path group stayed within 10 ps, and
  the worst hold through the partition at the fast corner fell from +0.24 to +0.20 ns
  (`runs/24_handoff_corners.rst`). The partition is frozen, so its views were not rebuilt; flat timing,
  which reads sign-off's parasitics of both levels, passes.
- Release 1.1's chip hand-off models leave out the 5% derates on input checks and carry no arc to the
  forwarded `vout_clk`, so they read up to 0.47 ns more slack at the inputs than sign-off and cannot time
  the video outputs (`runs/24_handoff_corners.rst`). On main, the models carry both; on release 1.1's
  build they match sign-off exactly at the inputs and within 0.129 ns at the video outputs' hold, where
  one clock-to-output arc cannot hold both the early and the late delay (`make handoff-correlation`,
  the integration notes).
- Survivors of the mutant checks: chip 7, 19 and 21 and partition 24, 98 and 110 change nothing at the
  ports for inputs that the interface allows (`runs/13_mutants.rst`). Their invariants are asserted in
  the late change's RTL and hold on every run, but the mutant check simulates the RTL without assertions,
  so they catch none of them. Partition survivor 12 is caught by the partition's own bench, which a
  release does not count. The late change's survivor 95 needs a field bit that changes while a line pair
  waits, which the interface rules out; its invariant is asserted, and sign-off now proves it equivalent,
  an outcome that may change with unrelated edits (`runs/25_survivor_invariants.rst`).
- The width runs of release 1.1 form a second bench of the late change, since sign-off allows twelve runs
  a bench and the late change has twelve. Sign-off runs them in its coverage and mutant checks, not on the
  netlists, and a release does not count them; `make eco-checks` runs them too.
- The scan segment's rewired frozen net (`u_reg_file/line_cycles[4]`) is named in `[frozen]`'s reason,
  not under `except`: `[frozen]` keeps no netlist, and sign-off fails an `except` name that matches no
  change.

The bench passes all twelve runs at both levels and on the routed netlists; the mutant check catches 27 of
30 at the chip (bar 26) and 20 of 20 in control logic (bar 14). At the partition, a bench of `dei_edi` at
its own ports (`tests/dei_edi_tb.sv`, an extra bench of its configuration) brings the catch to 29 of 30,
with 18 of 20 in control logic; sign-off's netlist simulation does not run that extra bench, and a
release does not count it (28 of 30 there). On release 1.1's patched RTL the chip's bench catches 27 of 30
and 20 of 20.

## Using it

The test command, which CI runs (`.ci/run`):

    make test

It runs `signoff run signoff/almere_dei.toml --only lock,design,bench,mutants,coverage`, synthesis and
placement of `dei_edi` held by `scripts/check_placed.tcl` (a constraint that matches nothing, an
unconstrained endpoint, an illegal macro, an unconnected supply) and `scripts/check_floorplan.py`
(utilisation, halos, pin sides, macro orientation, chains, routing layers), and `signoff run --early` on
both levels. It takes about 13 minutes on four threads.

    make signoff

rebuilds both levels from the sources to GDS (`make edi-gds`, the partition's views from its routed
database, `make chip-final`), runs `signoff run` at each level, and then the project's own checks: flat
timing over both levels (`make flat-timing`), core_clk insertion and skew from it (`make
clock-insertion`), the shift simulation through the eight chains (`make scan-shift`), the four-state
reset check (`make reset-x`) and flat utilisation (`make utilisation`). It then builds the late change
on the frozen chip's routed database (`make eco-rtl eco-final`), counts moved cells (`make eco-moved`),
runs `signoff run signoff/almere_dei_eco.toml` and the project's checks on the ECO (`make eco-checks`,
which adds the width runs of `scripts/history_runs.sh` to the chip's checks).
Branches that share no file run side by side (the partition's sign-off beside the chip's stages; the
chip's GDS and sign-off beside the late change), each logged under `build/signoff_all/`. Pin the thread
count, since a run repeats exactly only at the same count: `make signoff THREADS=8 EDI_THREADS=8`. It
fails if any step fails. The chip's flow no longer names cells of one database:
its ECO stage (`flow/almere_dei/eco.tcl`, two rounds) finds its work in its own reports on the flow's
extraction, scaled to sign-off's corners. Its last run from an empty `build/` took 4 hours 40 minutes on
this 15-core machine, beside other runs, and is recorded in `runs/28_release_1v1.rst`. A release then runs `signoff run
signoff/NAME.toml --release --out build/release/NAME` at each level, the partition first, since the
chip's release reads the partition's report there. A chip-level sign-off run takes 12 to 13 GB: three side by side, with the antenna deck,
ran this 48 GB machine out of memory.

Other targets: `make edi-place`, `edi-cts`, `edi-grt`, `edi-route`, `edi-final`, `edi-gds`,
`edi-abstract` (`EDI_ABSTRACT_SOURCE=6_final` for the routed views), `chip-place`, `chip-cts`, `chip-grt`,
`chip-route`, `chip-final` (through the two ECO rounds `6_3_eco` and `6_4_eco`), `handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels from
their routed databases, into `build/handoff/`, with one extraction a corner), `handoff-eco` (the same for
the late change's database), `handoff-compare` (each hand-off SPEF against sign-off's, and the chip
models' port slack beside sign-off's),
`handoff-correlation` (the chip models' port slack against sign-off's, by port group and corner),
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
