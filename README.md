# Almere-DEI

Almere-DEI is a 1080i-to-1080p deinterlacer chip in IHP SG13G2. It takes a live 1080i field on port A
(20-bit BT.1120 4:2:2) and the previous field's co-sited luma on port B, interpolates every missing pixel
along the best of 15 edge directions, blends that with the woven pixel by block motion history, and sends
1080p60 out two pixels a clock. The core runs at 87.5 MHz; the video ports run at 74.25 MHz and SPI at
12.5 MHz. The chip holds nine SRAMs, one hardened partition (`dei_edi`, the line stores and the
edge-directed interpolator) and a 96-pad ring.

![routed chip](doc/layout.png)

The picture is the routed chip on its 3,490 um die, from the database of commit 3951945 (`make picture`,
signal wiring shown, supplies hidden): the partition on the west as its abstract, the history SRAMs in
the east channel, the output buffer SRAMs along the north edge.

![routed partition](doc/layout_edi.png) ![late change](doc/layout_eco.png)

On the left, the routed partition `dei_edi` with its three line-store SRAMs (`make picture-edi`, from the
database that signed off at dbb5404). On the right, the late change's area beside the history controller
(`make picture-eco`, on the 3,490 um chip), with the new cells, their taps on frozen nets and clock
buffers in green among the frozen cells.

## Status

The chip was laid out again on the outline goal's 3,490 um die, with the hand ECO rounds of the first
layout folded into the stages where their causes lie and one scripted ECO stage that finds its work in
its own reports (`runs/19_chip_rebuild.rst`). That stage reads the flow's extraction with sign-off's
corner scaling, which the old rounds lacked: unscaled, it read up to 0.67 ns more setup slack than
sign-off on the same database (`runs/18_extraction_correlation.rst`).

The chip `almere_dei` on that layout is **signed off**: `signoff run signoff/almere_dei.toml --record`
on its GDS with both levels' metal fill gave SIGNOFF PASS with 30 checks (commit 78073f7, flow of
3951945). Its die is 3,490 um square (the outline goal's limit), flat utilisation on the routed levels is
47.8% against 48%, and flat core_clk insertion is 2.882 ns with 0.416 ns of skew, within the plan's
3.0 ns. Flat timing over both levels passes in both modes at both corners on each level's sign-off
parasitics. MISO's falling-edge shift register is listed as clocked apart for pin timing
(`[[timing.offset]]`): in scan shift its clock arrives 1.506 ns after the mean of the port registers,
against 1.5 ns.

The late change (scene-cut clear of the motion history, CUT_THRESHOLD at 0x08) went into this chip's
routed database as an ECO, with no frozen standard cell moved, resized or removed (`make eco-moved`: 530
cells added to 14,794). `signoff run signoff/almere_dei_eco.toml --record`
gave SIGNOFF PASS with 31 checks (commit 78073f7, `runs/20_late_change_rebuilt_chip.rst`), its `[frozen]`
check among them. Its new clock gates hang on the tree branch whose arrival suits them, so the project's
flat clock check passes as well: insertion 2.921 ns and skew 0.441 ns. Flat timing, the scan shift (the
same eight chains) and utilisation (47.9%) pass on it too.

The partition `dei_edi`, with its own metal fill, signed off at commit dbb5404 and is unchanged
(`runs/14_metal_fill.rst`). The first layout on the 3,400 um die signed off at 0d74b22 (chip) and
56ccfbb (late change); the figures below are the new layout's.

Still open, each in `signoff/pending`: a clean `make signoff` from an empty `build/`, which has not been
run with the new chip flow (its stages were run one at a time for this layout, and its placement came
from `place.tcl` before the macro-output step read its report from a file), and with it release 1.0.

The RTL was frozen at commit 37f693e. The figures below come from the runs named in `runs/` and were
brought up to date at the commit that adds this text; the layout comes from the flow of commit 3951945.

| target | specification | chip (3,490 um layout) | late change (ECO) | where |
|---|---|---|---|---|
| core clock, slow corner, OCV | 87.5 MHz (11.43 ns) | partition +0.70 ns; chip +0.276 ns (output window's late end), +0.600 ns between registers; flat +0.276 ns | chip +0.276 ns (output), +0.600 ns between registers; flat +0.276 ns | sign-off runs, `make flat-timing` |
| hold | met | partition +0.065 ns; chip +0.175 ns (slow) and +0.064 ns (fast), shift +0.054 ns; flat +0.175 / +0.064 ns, shift +0.054 ns | chip +0.175 ns (slow) and +0.064 ns (fast), shift +0.059 ns; flat +0.175 / +0.064 ns, shift +0.059 ns | sign-off runs, flat |
| throughput | 2,593 core cycles a line | 2,258 (`FIGURE line_cycles`) | 2,258 | bench workload |
| line-store read to blended pixel | 15 cycles | 13 at most, asserted on every word | as frozen | bench assertions |
| cells | about 30,000 (22,500 partition, 8,000 chip) | 31,059 logic cells at first synthesis (22,897 partition, 8,162 chip), N_DIR = 15; the locked ceilings of 45,000 and 16,000 are twice the estimates | chip 8,892 at synthesis (8,677 frozen); 530 cells added in layout | synthesis, `make eco-moved` |
| moved cells (late change) | at most 3% | | 0 of 14,794 | `make eco-moved` |
| outline | die at most 3,490 um square (goal) | 3,490 x 3,490 um, core 7,770,544 um2 | as frozen | sign-off `goals` |
| utilisation | 48% | 47.8% flat on the routed levels | 47.9% | `make utilisation` |
| core clock insertion / skew | 3.5 ns / 0.6 ns (plan: 3.0 ns) | 2.882 ns / 0.416 ns over 6,751 flops of both levels, slow corner | 2.921 ns / 0.441 ns | `make clock-insertion`, flat |
| routing | no overflow, clean | 0 global-route overflow, 0 router markers and 0 antenna nets at both levels; signals on Metal1 to Metal5 | sign-off's routing and antenna checks pass | sign-off `routing`, `antenna` |
| output window | 1.0 to 6.5 ns after vout_clk | 3.00 to 5.82 ns at slow, 1.15 to 2.51 ns at fast, on sign-off's parasitics | output setup and hold pass in sign-off | `vout_window.tcl`, sign-off |
| static IR drop | 3% per rail (1% partition, 2% chip) | partition within its 1%; chip 0.20% (VDD) and 0.18% (VSS) from the supply pads | 0.20% and 0.18% | sign-off `ir` |
| power, typical, workload | | 38.2 mW (chip level; the partition adds 13.7 mW) | 38.3 mW | sign-off `power` |
| scan | 8 chains, balanced within 10% | 956 to 967 flops a chain (1.1%), every bit shifts through on the routed netlists | the same chains pass; the 40 new registers are on no chain | `make scan-shift` |
| reset | no output unknown after reset | none unknown (`make reset-x`, Icarus, four-state) | none unknown on the patched RTL | RTL |
| DRC, LVS | clean | partition clean; chip LVS 26 of 26, back-end, front-end, well and density rules clean (Pad.fR noted); lowest 800 um window of metal and fill 33.0% (Metal3) | LVS 26 of 26, DRC clean with density (Pad.fR noted) | sign-off runs, `runs/14_metal_fill.rst` |
| coverage | 90% lines and branches | 100% of both at each level | 100% of lines, 99.8% of branches | sign-off `coverage`, in CI |

Also open: a line width of 8 modulo 128 pixels (264, 648, 1,032), which the interface allows, trips an
assertion of the frozen history controller ("history word done while the sequence is busy"), though four
fields matched the model with assertions off (`runs/13_mutants.rst`). Sign-off does not check antennas
on nets across the partition's edge or into the output pads. The kit's antenna deck made stricter, run on
the first layout's GDS, found 30 gates at ratios from 200 to 219 against the limit of 200, none with a
diode (`runs/17_strict_antenna.rst`); it was not run on the 3,490 um layout. Both levels are built and
signed off on the flow platform's standard-cell Liberty (revision 0.1.3); on the first layout the kit's
revision 0.1.4 read 50 ps short on `OB0 A_ADDR[5]`, and it was not read on the new one.

The bench passes all twelve runs at both levels and on the routed netlists; the mutant check catches 27 of
30 at the chip and 28 of 30 at the partition (bar 26), 20 and 18 of 20 in control logic (bar 14). On the
patched RTL it catches 27 of 30 and 19 of 20.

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
runs `signoff run signoff/almere_dei_eco.toml` and the project's checks on the ECO (`make eco-checks`).
Branches that share no file run side by side (the partition's sign-off beside the chip's stages; the
chip's GDS and sign-off beside the late change), each logged under `build/signoff_all/`. Pin the thread
count, since a run repeats exactly only at the same count: `make signoff THREADS=8 EDI_THREADS=8`. It
takes a few hours and fails if any step fails. The chip's flow no longer names cells of one database:
its ECO stage (`flow/almere_dei/eco.tcl`, two rounds) finds its work in its own reports on the flow's
extraction, scaled to sign-off's corners. `make signoff` has not yet been run from an empty `build/` with
this flow.

Other targets: `make edi-place`, `edi-cts`, `edi-grt`, `edi-route`, `edi-final`, `edi-gds`,
`edi-abstract` (`EDI_ABSTRACT_SOURCE=6_final` for the routed views), `chip-place`, `chip-cts`, `chip-grt`,
`chip-route`, `chip-final` (through the two ECO rounds `6_3_eco` and `6_4_eco`), `handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels from
their routed databases, into `build/handoff/`), `handoff-eco` (the same for the late change's database),
`pinout` (writes `doc/pinout.rst` from the routed chip), `eco-rtl`, `eco-synth`, `eco-route`,
`eco-final` (the late change: patched sources, their synthesis, the ECO on the frozen routed database,
its GDS), `eco-moved` (frozen standard cells moved, resized or removed, against 3%), `eco-checks` (the
project's scripts on the ECO), `picture`, `picture-edi`, `picture-eco`, `design-json` (writes `design.json`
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
