# Almere-DEI

Almere-DEI is a 1080i-to-1080p deinterlacer chip in IHP SG13G2. It takes a live 1080i field on port A
(20-bit BT.1120 4:2:2) and the previous field's co-sited luma on port B, interpolates every missing pixel
along the best of 15 edge directions, blends that with the woven pixel by block motion history, and sends
1080p60 out two pixels a clock. The core runs at 87.5 MHz; the video ports run at 74.25 MHz and SPI at
12.5 MHz. The chip holds nine SRAMs, one hardened partition (`dei_edi`, the line stores and the
edge-directed interpolator) and a 96-pad ring.

![routed chip](doc/layout.png)

The picture is the routed chip of revision C on its 3,490 um die, from the build of
`runs/36_utilisation.rst` (`make picture`, signal wiring shown, supplies hidden): the partition on
the west as its abstract, the history SRAMs in the east channel, the output buffer SRAMs along the north
edge.

![routed partition](doc/layout_edi.png) ![late change](doc/layout_eco.png)

On the left, the routed partition `dei_edi` with its three line-store SRAMs (`make picture-edi`), and on
the right the late change's area beside the history controller (`make picture-eco`), with the new cells,
the new scan flops among them, their taps on frozen nets and clock buffers in green among the frozen
cells. The partition's picture is from the build of `runs/34_history_words.rst`, whose partition the
chip of `runs/36_utilisation.rst` holds, and the late change's from the latter.

## Status

Main builds revision C of the base. Releases 2.2 and earlier read history words that no complete field
had written once W grows between fields with no core reset (after fields at W = 48, a field at W = 288
took words 1 and 2 from the SRAMs' power-up contents and could blend still blocks for up to 15 fields).
Revision C keeps `hist_top`, the last word that complete fields have written since the clear flag was
last set, and reads every word above it as 0 (specification, Clear flag); the bench's `width_grow` and
`width_cut` cases fail on the RTL before the mend and pass on it (`runs/34_history_words.rst`).

**Revision C is not signed off.** The requirements call a design signed off when one clean `make
signoff` of one commit gives SIGNOFF PASS at every level and the project's scripts pass. The figures
below come from `make signoff THREADS=8 EDI_THREADS=8` of 12bb740 from an empty build folder
(`runs/37_kit_rules.rst`). On it the partition gives SIGNOFF PASS. The chip and the late change pass
every check of sign-off but `record`, which compared their figures with `runs/signoff.csv` as run 36
had left it: this build has 9,900 and 10,096 endpoints under a timing exception, where run 36 had
9,904 and 10,102. The file now holds this build's counts (renewed with `--only exceptions --record`), so
that run gave SIGNOFF FAIL on them and a run on this build would not; none was made. Of the project's
checks, `rst_n`'s arrival fails, as before; part of the late change's checks (`make eco-checks`) and the kit's
extra deck on the whole GDS (`make kit-drc`, `kit-drc-eco`) had not ended when these figures were
written. The commits after 12bb740 change only documents, the run record and `runs/signoff.csv`.

Release 2.2 (commit ad46563, revision B) is the last release of all three levels
(`runs/32_release_2v2.rst`), and it carries the history defect above.

| figure | target | chip (`almere_dei`) | late change (`almere_dei_eco`) |
|---|---|---|---|
| sign-off | SIGNOFF PASS at each level | 29 checks pass, `record` fails (above); the partition SIGNOFF PASS, 28 checks, with the kit's extra rules | 30 checks pass, `frozen` 7 of 7, `record` fails (above) |
| partition setup / hold | met | +1.641 / +0.081 ns | as the chip |
| core clock, slow corner, OCV, with the FIELD_LINES crossing's 11.4 ns `max_delay` | 87.5 MHz (11.43 ns) | worst setup +0.642 ns | worst setup +0.642 ns |
| hold | met | +0.081 ns (fast corner) | +0.079 ns (fast corner) |
| flat timing, platform / kit Liberty 0.1.4 | met; hold 0.030 ns on 0.1.4 (revision C) | setup +0.451 / +0.415 ns, hold +0.081 / +0.047 ns | setup +0.451 / +0.415 ns, hold +0.079 / +0.047 ns |
| throughput | 2,593 core cycles a line | 2,258 (`FIGURE line_cycles`) | 2,258 |
| line-store read to blended pixel | 15 cycles | 13 at most, asserted on every word | as the chip |
| cells | about 30,000 | 31,065 logic cells at synthesis (22,897 partition, 8,168 chip), N_DIR = 15; 14,646 placed at the chip and 29,873 in the partition | 513 cells added in layout |
| moved cells (late change) | at most 3% | | 0 of 13,940 frozen standard cells moved, resized or removed; 513 added |
| outline | die at most 3,490 um square | 3,490 x 3,490 um, core 7,770,544 um2 | as the chip |
| utilisation (cells and SRAMs of both levels over the core) | 48% | 47.9% (891,253 um2 of cells) | not finished on this build (sign-off reads 304,072 um2 of chip cells, run 36's late change 303,957 um2 at 47.9955%) |
| core_clk insertion / skew over the flops of both levels | 3.5 ns / 0.6 ns (plan: 3.0 ns) | 2.841 / 0.309 ns | 2.879 / 0.348 ns |
| `rst_n` latest arrival, scan shift, slow | 7.70 ns (revision C) | 8.250 ns, not met | 8.299 ns, not met |
| internal nets above 80% of a slew or capacitance limit, slow | none (revision C) | none (worst 74.2% chip, 72.5% partition) | none (worst 78.8%, the frozen scan-enable `net3689` after the late change's reroute) |
| routing | no overflow, clean | 0 router markers; sign-off's routing and antenna checks pass | 0 router markers; sign-off's routing and antenna checks pass |
| static IR drop | 3% per rail | 0.21% (2.47 mV) at the chip, 0.03% in the partition | 0.21% (2.47 mV) |
| grid electromigration, worst element | within the technology's limits (derated to 125 C, an estimate) | 28.90% (chip Metal1), partition 18.34% | not finished on this build |
| power, typical, workload | | 39.18 mW (+14.03 mW partition) | 39.24 mW |
| scan | 8 chains, balanced within 10% | 963 to 975 flops (1.2%), every bit shifts | not finished on this build |
| reset | no output unknown after reset | none unknown (`make reset-x`) | not finished on this build |
| DRC, LVS | clean | sign-off: DRC 3 of 3, LVS 26 of 26 | sign-off: DRC 3 of 3, LVS 26 of 26 |
| the kit's rules that sign-off leaves out | clean | TM2.bR: 0 markers (`scripts/tm2_wide_space.drc`, whole GDS); the extra deck: 0 markers on the front-end fill layers of the whole GDS, the run on the whole GDS not finished | TM2.bR: 0 markers (whole GDS); the extra deck: 0 markers on the front-end fill layers of the whole GDS, the run on the whole GDS not finished |
| antennas across the partition's edge | no gate above 200 on the stricter deck | not run on revision C | not run on revision C |
| coverage / mutants | 90% lines and branches | 100% / 100%; 27 of 30 mutants, 20 of 20 in control logic | 100% / 99.8%; 27 of 30 mutants, 20 of 20 in control logic |
| REVISION | 0x30, 0x31 with the late change | 0x30 (`make spare-list`) | not finished on this build (run 36: 0x31, by one Via1) |

Open, each a row of `signoff/pending`:

- release: no clean `make signoff RELEASE=1` of one commit on revision C, so no figure above is signed
  off in the requirements' sense; the stricter antenna deck and the hand-off correlation were not run on
  it.
- reset-arrival: `rst_n` reaches `u_edi/u_line_store/pins[78]`'s reset pin at 8.250 ns on this build
  (8.299 ns with the late change) in scan shift at slow, over revision C's 7.70 ns, through
  `buf_1` repeaters that the partition's repair put on the upper wires of its reset tree; a partition
  rebuild that keeps the planned tree's drive there was not tried.

Not finished on this build, so not known: the kit's extra deck on the whole chip GDS and on the late
change's (`make kit-drc`, `kit-drc-eco`, one thread in deep mode, still running after more than two
hours), and the rest of the late change's project checks (`make eco-checks`: flat timing, insertion, `rst_n` and net shares had run). The two rules that the chip GDS broke
before 12bb740 read clean where they were measured: TM2.bR 0 markers on the whole GDS of both levels, and
the extra deck 0 markers on the front-end fill layers of the whole GDS of both (GFil.j among them).

Weaknesses that no check fails:

- Seventeen of the chip's cells carry `eco_` in their names: the long-wire `buf_8` and three SRAM-output
  buffers of its ECO rounds, named after their stage (`u_vout_format/6_4_1_eco_long_wire_15654`), and 13
  antenna diodes. The late change takes every cell whose name holds `eco_` as new, so it does not hold
  those 17 in its repairs; `make eco-moved` and sign-off's `frozen` check find every frozen cell in
  place on this build.
- The FIELD_LINES crossing carries ten delay cells for scan capture's hold (the video flops are clocked
  about 1 ns after the register file in that mode), which leave 0.23 to 0.99 ns of hold slack; a hold fix
  at the crossing's start points would free most of its setup. Not tried.
- The chip's 858 hold delay cells take 14,120 um2 of cells and its 601 wire repeaters 10,235 um2; they
  were not examined for cells that no path needs.
- The chip's final report, with both corners in one session, reads `vout_clk` at -2.96 ns (a generated
  clock's latency mixes the corners there); sign-off and `flow/almere_dei/vout_window.tcl`, one corner a
  session, read the output window's late end at +0.633 ns.
- The late change's last antenna round comes after its last timing round, so its diodes and reroutes are
  read only by sign-off's `electrical` check and `make net-shares-eco`. The frozen scan-enable `buf_1`
  net `net3689`, which the late change's router lengthens, reads 79.3% of its slew limit there (66.0% at
  the chip), within the 80% target by 0.7 points.
- Survivors of the mutant checks: chip 7, 19 and 21 and partition 24, 98 and 110 change nothing at the
  ports for inputs that the interface allows (`runs/13_mutants.rst`); their invariants are asserted in
  the late change's RTL, but the mutant check simulates the RTL without assertions. Partition survivor 12
  is caught by the partition's own bench, which a release does not count.
- The width and history runs form second benches, since sign-off allows twelve runs a bench and both
  chips have twelve. Sign-off runs them in its coverage and mutant checks, not on the netlists, and a
  release does not count them; `make eco-checks` runs the width runs on the late change.
- When W shrinks between fields, the first pair of the new format is cut in its first half and the
  output line counter advances by one instead of two; it falls in vertical blanking before the next
  k = 0 realignment, so nothing shows at the pins.
- The late change's scan segment is inserted by location; the frozen net that it taps is named in
  `[frozen]`'s reason and in the ECO stage's log, not under `except`, since `[frozen]` keeps no netlist.
- The REVISION register has no toggle-coverage exclusion as the plan asks: sign-off's coverage counts
  lines and branches, the wrapper has neither, and an exclusion that matches no point fails.
- The spare clusters carry five tie-low cells and one tie-high each, where the plan has one tie, since
  the kit's fanout limit of 8 binds them.
- `make test` places the partition at one thread in CI, where the layout flow uses eight, so a CI
  placement failure repeats at `THREADS=1 EDI_THREADS=1`.

Earlier releases and their records: 2.2 (ad46563, `runs/32_release_2v2.rst`), 2.1 (515e3cf,
`runs/31_release_2v1.rst`) and 2.0 (44f1181, `runs/30_release_2v0.rst`) are revision B; 1.1 (8a88e3b,
`runs/28_release_1v1.rst`) is revision A with the late change's scan; 1.0 (f7c3c0b, `runs/23_release.rst`)
is the first. `runs/runs.rst` lists every run that decided something.

## Using it

The test command, which CI runs (`.ci/run`):

    make test

It runs two branches side by side. The first patches the late change's sources from `eco/`
(`make eco-rtl`), so that a patch that no longer applies to the frozen sources fails at once. It then runs
`signoff run --only lock,design,bench,mutants,coverage` on seven threads, for the frozen chip
(`signoff/almere_dei.toml`) and for the late change (`signoff/almere_dei_eco.toml`). The coverage and
mutant checks of each also run its second bench: `width_264` and `width_grow` on the frozen chip, the
five width runs, `width_grow` and `width_cut` on the late change. The second branch runs on one thread. It
first runs `make kit-drc-selftest` (below) on small layouts, then synthesises and places `dei_edi`, holds the placement to `scripts/check_placed.tcl` (a constraint that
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
simulation through the eight chains (`make scan-shift`), the four-state reset check (`make reset-x`),
flat utilisation (`make utilisation`), and, beside the chip's sign-off, the kit's layout rules that
sign-off leaves out on this die (`make kit-drc`: the kit's extra deck `sg13g2_maximal.drc` on the whole
chip GDS, with its filler rules, and TopMetal2's space beside wide lines, TM2.bR, which the kit's main deck
states but finds no pair of). It then builds the late change
on the frozen chip's routed database (`make eco-rtl eco-final`), counts moved cells (`make eco-moved`),
runs `signoff run signoff/almere_dei_eco.toml` and the project's checks on the ECO (`make eco-checks`,
which adds the width runs of `scripts/history_runs.sh` to the chip's checks), with `make kit-drc-eco`
beside them.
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
ECO), `history-runs` (the width runs with the history controller's access trace), `kit-drc` and `kit-drc-eco` (`scripts/kit_drc.sh`: the kit's extra deck and `scripts/tm2_wide_space.drc`
on the chip's or the late change's GDS, into `build/kit_drc/`; any marker fails), `kit-drc-selftest`
(the same script on layouts drawn by `scripts/kit_drc_cases.py` to break GFil.j and TM2.bR, which must
fail, and on a clean one, which must pass), `strict-antenna` (the kit's antenna deck made stricter, on the chip GDS; about three hours) and `strict-antenna-trace` (the instance and input nets of each gate it marks), `picture`, `picture-edi`, `picture-eco`, `design-json` (writes `design.json`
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
