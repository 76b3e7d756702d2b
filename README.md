# Almere-DEI

Almere-DEI is a 1080i-to-1080p deinterlacer chip in IHP SG13G2. It takes a live 1080i field on port A
(20-bit BT.1120 4:2:2) and the previous field's co-sited luma on port B, interpolates every missing pixel
along the best of 15 edge directions, blends that with the woven pixel by block motion history, and sends
1080p60 out two pixels a clock. The core runs at 87.5 MHz; the video ports run at 74.25 MHz and SPI at
12.5 MHz. The chip holds nine SRAMs, one hardened partition (`dei_edi`, the line stores and the
edge-directed interpolator) and a 96-pad ring.

![placed chip](doc/layout.png)

The picture is the placed chip (`make picture`): the partition on the west, the history SRAMs in the east
channel, the output buffer SRAMs along the north edge.

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size on the designed
floorplan; clock trees, routing, GDS and the full `signoff run` are open. Figures below come from commit
37f693e (the partition's RTL and flow are unchanged since af0de49, where it was placed).

| target | specification | measured | where |
|---|---|---|---|
| core clock, slow corner, OCV | 87.5 MHz (11.43 ns) | WNS +1.77 ns partition, +0.24 ns chip, TNS 0 | placement, ideal clocks (runs/) |
| hold at the fast corner | met | not measured; -0.36 ns at the partition's SRAM inputs before the tree | placement |
| throughput | 2,593 core cycles a line | 2,258 (`FIGURE line_cycles`) | bench workload |
| line-store read to blended pixel | 15 cycles | 13 at most, asserted on every word | bench assertions |
| cells | about 30,000 | 31,059 logic cells at first synthesis (22,897 partition, 8,162 chip), N_DIR = 15 | synthesis |
| utilisation | 48% | 49.4% flat at placement, before tree and fill | placement |
| core clock insertion / skew | 3.5 ns / 0.6 ns | partition tree alone 3.68 to 4.50 ns at its flops (spread 0.82 ns): missed | partition tree, commit 77c4ecb |
| routing | no overflow | partition global route overflows (6,305, clock nets over the SRAMs) | commit 77c4ecb |
| output window | 1.0 to 6.5 ns after vout_clk | constrained; not timed on a routed chip | open |
| static IR drop | 3% per rail (1% partition, 2% chip) | not measured | open |
| scan | 8 chains, balanced within 10% | partition 680 to 681 flops a chain; chip chains traced pad to pad; shift simulation not written | placement |
| reset | no output unknown after reset | none unknown (`make reset-x`, Icarus, four-state) | RTL |
| DRC, LVS, antenna | clean | not run | open |

Open items and their figures are in `signoff/pending`. The bench passes all twelve runs; the mutant check
catches 27 of 30 mutants over all modules (bar 26) and 20 of 20 in control logic. The early sign-off
(`--early`) passes lock, sdc, constrained and exceptions at both levels.

## Using it

The test command, which CI runs (`.ci/run`):

    make test

It runs `signoff run signoff/almere_dei.toml --only lock,design,bench,mutants`, synthesis and placement of
`dei_edi` held by `scripts/check_placed.tcl` (a constraint that matches nothing, an unconstrained endpoint,
an illegal macro, an unconnected supply) and `scripts/check_floorplan.py` (utilisation, halos, pin sides,
macro orientation, chains, routing layers), and `signoff run --early` on both levels.

Other targets: `make edi-place`, `make edi-abstract`, `make chip-place`, `make picture`, `make reset-x`,
`make utilisation`,
`make design-json` (writes `design.json` and `designs/dei_edi.json` from the RTL folders). `THREADS`
sets the thread count (default 4). `build/` may be a link to a cache folder; a stage is redone when the
content of its inputs changes.

## Tools

The machine's `signoff` command (version 1.6d) is the project's sign-off; its configurations are
`signoff/almere_dei.toml` and `signoff/dei_edi.toml` with the specification's limits beside them. The flow uses
OpenROAD-flow-scripts for synthesis (Yosys with `read_slang`), then the project's own OpenROAD stages. The
bench runs in Verilator. The IHP SG13G2 PDK and the ORFS platform are read where they are installed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `rtl/edi/` | chip and partition RTL, one module a file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated test vectors and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the floorplan, grid, scan, placement and view stages of each level |
| `scripts/` | the project's own checks and build scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |
