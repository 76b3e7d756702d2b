# Almere-DEI

Almere-DEI is a 1080i-to-1080p deinterlacer chip in IHP SG13G2. It takes a live 1080i field on port A
(20-bit BT.1120 4:2:2) and the previous field's co-sited luma on port B, interpolates every missing pixel
along the best of 15 edge directions, blends that with the woven pixel by block motion history, and sends
1080p60 out two pixels a clock. The core runs at 87.5 MHz; the video ports run at 74.25 MHz and SPI at
12.5 MHz. The chip holds nine SRAMs, one hardened partition (`dei_edi`, the line stores and the
edge-directed interpolator) and a 96-pad ring.

![routed chip](doc/layout.png)

The picture is the routed frozen chip after its last ECO round, commit 96a4f30 (`make picture`, signal wiring
shown, supplies hidden): the partition on the west as its abstract, the history SRAMs in the east
channel, the output buffer SRAMs along the north edge.

![routed partition](doc/layout_edi.png) ![late change](doc/layout_eco.png)

On the left, the routed partition `dei_edi` with its three line-store SRAMs (`make picture-edi`, from the
database that signed off at dbb5404). On the right, the late change's area beside the history controller
(`make picture-eco`, from the database that signed off at 56ccfbb), with the new cells, their taps on
frozen nets and clock buffers in green among the frozen cells.

## Status

The frozen design is **signed off**. The partition `dei_edi`, with its own metal fill, gives SIGNOFF PASS
(`signoff run signoff/dei_edi.toml --record`, commit dbb5404, `runs/14_metal_fill.rst`), and so does the
chip `almere_dei` on its GDS with both levels' fill (`signoff run signoff/almere_dei.toml --record`,
commit 0d74b22): 30 checks passed, DRC with density among them. Flat timing over both routed levels
passes in both modes at both corners and equals the chip's sign-off on its worst paths, since it now
reads the same standard-cell views (`runs/16_flat_timing_views.rst`).

The late change (scene-cut clear of the motion history, CUT_THRESHOLD at 0x08) went into the frozen
chip's routed database as an ECO and is **signed off** as well: `signoff run
signoff/almere_dei_eco.toml --record` gave SIGNOFF PASS with 31 checks at commit 56ccfbb, with no frozen
standard cell moved, resized or removed (`runs/15_late_change_eco.rst`). Of the project's own checks on
it, the flat clock check fails: the 40 new registers are clocked up to 0.5 ns after the frozen flops,
which takes core_clk skew to 0.718 ns against 0.6 ns. `flow/almere_dei_eco/eco.tcl` now hangs the new
clock gates higher in the tree; its database passes sign-off's logic, layout and timing groups with
0.509 ns of skew (estimate, on the flow's extraction), but its GDS and full sign-off have not been run,
so the signed-off late change is the one built at 56ccfbb.

Still open, each with its figure in `signoff/pending`:

- the ECO's clock skew above;
- the outline, at 51.2% flat utilisation against 48%, and core clock insertion at 3.021 ns, over the
  plan's 3.0 ns;
- a clean `make signoff`, since the chip's closure still rests on the hand ECO rounds two to six, which
  name cells of one database, and with it release 1.0, which was not made.

The RTL was frozen at commit 37f693e. The figures below come from the runs named in `runs/` and were
brought up to date at the commit that adds this text.

| target | specification | frozen chip | late change (ECO) | where |
|---|---|---|---|---|
| core clock, slow corner, OCV | 87.5 MHz (11.43 ns) | partition +0.70 ns; chip +0.081 ns; flat +0.081 ns | chip +0.066 ns; flat +0.066 ns | sign-off runs, `make flat-timing` |
| hold | met | partition +0.065 ns; chip +0.045 ns (slow) and +0.069 ns (fast), shift +0.096 ns; flat +0.045 ns (slow) and +0.065 ns (fast, inside the partition) | chip +0.045 ns (slow) and +0.097 ns (fast), shift +0.096 ns; flat as frozen | sign-off runs, flat |
| throughput | 2,593 core cycles a line | 2,258 (`FIGURE line_cycles`) | 2,258 | bench workload |
| line-store read to blended pixel | 15 cycles | 13 at most, asserted on every word | as frozen | bench assertions |
| cells | about 30,000 (22,500 partition, 8,000 chip) | 31,059 logic cells at first synthesis (22,897 partition, 8,162 chip), N_DIR = 15; the locked ceilings of 45,000 and 16,000 are twice the estimates | chip 8,892 at synthesis (8,677 frozen); 515 logic cells and 4 antenna diodes added in layout | synthesis, `make eco-moved` |
| moved cells (late change) | at most 3% | | 0 of 15,346 | `make eco-moved` |
| utilisation | 48% | 51.2% flat on the routed levels (49.4% at placement): missed, core kept at freeze | 51.3% | `make utilisation` |
| core clock insertion / skew | 3.5 ns / 0.6 ns | 3.021 ns / 0.472 ns over 6,751 flops of both levels, slow corner; over the plan's 3.0 ns, at which the floorplan was to move | 3.310 ns / 0.718 ns: skew missed, at the new registers | `make clock-insertion`, flat |
| routing | no overflow, clean | 0 global-route overflow, 0 router markers and 0 antenna nets at both levels; signals on Metal1 to Metal5 | 0 opens, shorts, rule violations and antenna nets | sign-off `routing`, `antenna` |
| output window | 1.0 to 6.5 ns after vout_clk | 3.08 to 5.16 ns at slow, 1.12 to 2.28 ns at fast, on sign-off's parasitics | output setup and hold pass in sign-off; the window was not measured again | `vout_window.tcl`, sign-off |
| static IR drop | 3% per rail (1% partition, 2% chip) | partition within its 1%; chip 0.21% (VDD) and 0.17% (VSS) from the supply pads | 0.21% and 0.17% | sign-off `ir` |
| power, typical, workload | | 38.5 mW | 38.5 mW | sign-off `power` |
| scan | 8 chains, balanced within 10% | 956 to 967 flops a chain (1.1%), every bit shifts through on the routed netlists | the same chains pass; the 40 new registers are on no chain | `make scan-shift` |
| reset | no output unknown after reset | none unknown (`make reset-x`, Icarus, four-state) | none unknown on the patched RTL | RTL |
| DRC, LVS | clean | partition clean; chip LVS 26 of 26, back-end, front-end, well and density rules clean (Pad.fR noted); lowest 800 um window of metal and fill 34.6% (Metal3) | LVS 26 of 26, DRC clean with density (Pad.fR noted) | sign-off runs, `runs/14_metal_fill.rst` |
| coverage | 90% lines and branches | 100% of both at each level | 100% of lines, 99.8% of branches | sign-off `coverage`, in CI |

Also open: a line width of 8 modulo 128 pixels (264, 648, 1,032), which the interface allows, trips an
assertion of the frozen history controller ("history word done while the sequence is busy"), though four
fields matched the model with assertions off (`runs/13_mutants.rst`). Sign-off does not check antennas
on nets across the partition's edge or into the output pads. The kit's antenna deck made stricter, run on
the frozen chip's GDS, finds 30 gates at ratios from 200 to 219 against the limit of 200, none with a
diode (`runs/17_strict_antenna.rst`). The chip's setup margin on `OB0 A_ADDR[5]` rests on the flow
platform's standard-cell Liberty (revision 0.1.3); on the kit's revision 0.1.4 that path misses by 50 ps.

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
It takes a few hours and fails if any step fails. The chip's ECO rounds two to six were written for the database of this run and used the
parasitics of sign-off runs on it (`CHIP_ECO_SPEF_SLOW`, `CHIP_ECO_SPEF_FAST`); on a rebuild they take
the flow's own extraction, and the cells they name may differ or be missing, so a rebuild is not expected
to repeat the figures above without new rounds.

Other targets: `make edi-place`, `edi-cts`, `edi-grt`, `edi-route`, `edi-final`, `edi-gds`,
`edi-abstract` (`EDI_ABSTRACT_SOURCE=6_final` for the routed views), `chip-place`, `chip-cts`, `chip-grt`,
`chip-route`, `chip-final`, `handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels from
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
