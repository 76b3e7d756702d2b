# Almere-DEI

Almere-DEI is a 1080i-to-1080p deinterlacer chip in IHP SG13G2. It takes a live 1080i field on port A
(20-bit BT.1120 4:2:2) and the previous field's co-sited luma on port B, interpolates every missing pixel
along the best of 15 edge directions, blends that with the woven pixel by block motion history, and sends
1080p60 out two pixels a clock. The core runs at 87.5 MHz; the video ports run at 74.25 MHz and SPI at
12.5 MHz. The chip holds nine SRAMs, one hardened partition (`dei_edi`, the line stores and the
edge-directed interpolator) and a 96-pad ring.

![routed chip](doc/layout.png)

The picture is the routed chip of commit 03b99cd (`make picture`, signal wiring shown, supplies hidden):
the partition on the west as its abstract, the history SRAMs in the east channel, the output buffer SRAMs
along the north edge.

## Status

The design is **not signed off**. Both levels are routed to GDS. The partition `dei_edi` gives SIGNOFF PASS
in both modes at every corner (commit c0df907, `runs/09_edi_route_signoff.rst`). The chip `almere_dei`
ran its full sign-off on a routed, filled GDS with seal ring (`runs/10_chip_route_signoff.rst`, commit
03b99cd), but that run did not reach a verdict (the density rules had not ended), and the checks that
finished left the open items in `signoff/pending`: hold at the video outputs and in shift, capacitance,
clock-pin slew, one antenna net, one off-row cell, Metal1 pins off grid, the bond-pad wires on TopMetal2,
the rewired partition scan inputs in equiv and rtl, and the partition copy in the chip GDS. The RTL was
frozen at commit 37f693e; since then an RTL change needs a reason from a report, a review or a failing
test. Figures below come from the runs named in `runs/`.

| target | specification | measured | where |
|---|---|---|---|
| core clock, slow corner, OCV | 87.5 MHz (11.43 ns) | partition +0.70 ns; chip +0.017 ns (its sign-off stages, run 10); flat +0.150 ns | sign-off runs |
| hold at the fast corner | met | partition +0.065 ns; chip -0.023 ns at 4 video outputs, -0.082 ns on 2 shift paths (flat -0.022 / -0.132 ns): missed | sign-off runs |
| throughput | 2,593 core cycles a line | 2,258 (`FIGURE line_cycles`) | bench workload |
| line-store read to blended pixel | 15 cycles | 13 at most, asserted on every word | bench assertions |
| cells | about 30,000 | 31,059 logic cells at first synthesis (22,897 partition, 8,162 chip), N_DIR = 15 | synthesis |
| utilisation | 48% | 51.1% flat on the routed levels (49.4% at placement): missed, core kept at freeze | `make utilisation` |
| core clock insertion / skew | 3.5 ns / 0.6 ns | 2.967 ns / 0.356 ns over 6,751 flops of both levels, slow corner | `make clock-insertion`, flat |
| routing | no overflow, clean | 0 global-route overflow and 0 router markers at both levels; partition 0 antenna nets, chip 1 (ratio 257 against 200) | detailed route |
| output window | 1.0 to 6.5 ns after vout_clk | 1.19 to 5.79 ns over both corners on estimated wires; 4 outputs 0.023 ns early at fast in the chip's sign-off | chip sign-off |
| static IR drop | 3% per rail (1% partition, 2% chip) | partition within its 1% (sign-off `ir`); chip 0.11% before its last ECO | sign-off runs |
| scan | 8 chains, balanced within 10% | 956 to 967 flops a chain (1.1%), every bit shifts through on the routed netlists | `make scan-shift` |
| reset | no output unknown after reset | none unknown (`make reset-x`, Icarus, four-state) | RTL |
| DRC, LVS | clean | partition clean; chip 3,072 `metal1_pin_Offgrid` markers, density not finished, LVS 25 of 26 (its merged partition copy is older) | sign-off runs |
| coverage | 90% lines and branches | 100% of both at each level | sign-off `coverage`, in CI |

The bench passes all twelve runs at both levels and on the routed netlists; the mutant check catches 27 of
30 at the chip and 26 of 30 at the partition (bar 26), 20 and 18 of 20 in control logic (bar 14).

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
reset check (`make reset-x`) and flat utilisation (`make utilisation`). It takes a few hours and fails if
any step fails.

Other targets: `make edi-place`, `edi-cts`, `edi-grt`, `edi-route`, `edi-final`, `edi-gds`,
`edi-abstract` (`EDI_ABSTRACT_SOURCE=6_final` for the routed views), `chip-place`, `chip-cts`, `chip-grt`,
`chip-route`, `chip-final`, `picture`, `design-json` (writes `design.json` and `designs/dei_edi.json`
from the RTL folders). `THREADS` sets the thread count (default 4). `build/` may be a link to a cache
folder; a stage is redone when the content of its inputs changes.

## Tools

The machine's `signoff` command (version 1.6d) is the project's sign-off; its configurations are
`signoff/almere_dei.toml` and `signoff/dei_edi.toml` with the specification's limits beside them. The flow uses
OpenROAD-flow-scripts for synthesis (Yosys with `read_slang`), then the project's own OpenROAD stages. The
bench and the shift simulation run in Verilator, the reset check in Icarus, and flat timing in OpenSTA. The IHP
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
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |
