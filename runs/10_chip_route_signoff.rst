Chip clock trees, route and first full sign-off
================================================

The chip was taken from placement to a routed, filled GDS in the stages of ``flow/almere_dei`` (clock
trees, repair, output window, global route, detailed route, antenna mending, an ECO on extracted
parasitics, final views and GDS), four threads, at commit 189bef4. The partition came in as its views
written from the placed partition at first, and as those of the routed partition by the time of the
sign-off run.

Clock trees
-----------

``core_clk`` runs from the pad as a trunk of ``sg13g2_buf_16`` through the south channel and the gap
between the partition and HIST0 to two taps, the west mouth of the history channel and the centre above
HIST1. The partition's pin and a small south-west tap hang near the pad. Every tap drives its clock gates
and one buffer for each 600 um square of its plain registers, and the tree builder makes the local trees
below them. We then measure each group's mean arrival and put delay in front of its root until it meets
the target: the partition pin's arrival plus its internal latency, which the partition reports (1.79 ns
slow, 0.72 ns fast when the trees were built).

Three things in the first trees had to change:

* The tree builder placed some trees' buffers at the core's east edge, up to 1 mm from the registers
  they serve, and the gates' weak outputs then drove those wires (1.9 ns of slew at global route). Every
  local tree buffer and gate is now moved to the middle of its loads, level by level.
* A single buffer for all of a tap's plain registers gave trees across the die, 2.5 ns deep. The
  registers are now grouped by 600 um squares.
* Scan shift runs every tree on core_clk, so the skew between the trees is hold in shift mode. With the
  video trees 2.7 ns behind the core's, the shift hold repair put 764 delay cells on functional paths and
  broke functional setup by 4 ns. Repair now runs over both modes at both corners in one session, so that
  the shift hold fixes see the functional setup.

.. list-table:: Clock arrival after the balance, estimated parasitics (``4_1_cts``)
   :header-rows: 1

   * - tree
     - slow (ns)
     - fast (ns)
   * - core_clk, 1,317 chip registers
     - 2.69 to 3.22, mean 2.87
     - 1.14 to 1.51, mean 1.21
   * - partition pin, plus internal latency
     - 1.11 + 1.79 = 2.90
     - 0.47 + 0.72 = 1.19
   * - SCLK, 55 registers
     - 2.84 to 3.12
     - 1.09 to 1.20
   * - vin_clk, 885 registers
     - 4.68 to 4.89
     - 1.84 to 2.21
   * - vout_clk pad input
     - 3.52
     - 1.50

The vin_clk trees stay about 1.9 ns behind core_clk at the slow corner, because their trunks are long.
The latency balance added 500 delay cells and buffers.

Output window
-------------

``vout_clk`` leaves the test clock mux on its own trunk of eight buffers through the south and east
channels and leads the output registers by 1.2 ns at the slow corner. The rest of the 1.0 ns minimum is
made by hand at the fast corner, one corner to a session: a ``sg13g2_buf_16`` at each output pad's input
(from the flops, the rising output was 0.9 ns slower than the clock's own at the slow corner, which
widened the window) and 125 delay cells ahead of the earliest outputs. ``vout_window.tcl`` then gives:

.. list-table::
   :header-rows: 1

   * - corner
     - outputs change after vout_clk (ns)
     - limit (ns)
   * - slow
     - 3.17 to 5.79
     - 1.0 to 6.5
   * - fast
     - 1.19 to 2.56
     - 1.0 to 6.5

The check fails on a bad input: with the first lead of 2.6 ns and no delay cells it stopped with
``vout window missed at fast`` (outputs from 0.66 ns).

Route
-----

Global route on Metal2 to Metal5 has no overflow (6% of the resource used). After two rounds of repair on
the guides, functional setup at slow was -0.01 ns (a reset bound) and hold met at both corners. Detailed
routing ended with no violation; 11 nets broke the antenna rule, of which the mending rounds left one.

The first sign-off stages read the routed layout and showed 30 inputs of ports A and B 2.39 ns short of
hold at the slow corner, which the repair on estimated wires had passed. An ECO on the sign-off's
extracted parasitics added 150 hold buffers and mended the SCLK falling-edge inverter (0.44 pF on an
``sg13g2_inv_1``).

Sign-off
--------

``signoff run signoff/almere_dei.toml --out build/signoff-chip`` ran in full, both modes and every corner,
on the GDS with the partition's routed GDS merged, the kit's seal ring and its metal fill. Its verdict is
not yet known: at commit time the density rules were still running, after 2,300 s of DRC.
The lines that failed::

   fail legal: check_placement: placed in rows (1): u_spi/_164_
   fail nets: 1 nets break an antenna rule: u_history/sram_rdata[50] on Metal2 ... (ratio 256.61, at most 200.00)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_spi/shift_out[14]$_DFF_NN0_/Q 358.6 fF (at most 300)
   fail output_hold/func/fast_1p32V_m40C: -0.023137 ns (at least 0), ... to vout_p0[2]; 4 of 41 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.081598 ns (at least 0), u_reg_file/cfg_lines[6]$_DFFE_PN0P_/Q to u_vout_format/v_q
   fail slew/func/typ_1p20V_25C: 307.21 ps (at most 150), u_blender/out_last$_DFFE_PN0P_/CLK; 32 of 2273 pins over
   fail port_skew/shift/slow_1p08V_125C/core_clk: 1.866 ns (at most 1.5), u_spi/shift_out[15]$_DFF_NN0_/CLK
   fail top_layer: 80 nets above Metal5: core_clk on TopMetal2 at 370.000 105.000 um, ...
   fail macros: 8 of 1896 macro inputs differ from the synthesised netlist: u_edi/scan_in[0], ...

The kit's back-end deck had finished with 4,189 markers in its report: 3,072 of ``metal1_pin_Offgrid`` and
1,117 of ``Pad.fR``, which sign-off notes and does not count. The front-end and well rules found nothing.
The cause of the off-grid Metal1 pins was not looked into.
   fail gds/macros: 1 macros differ from their own GDS files: dei_edi

.. list-table::
   :header-rows: 1

   * - figure
     - placement (run 02)
     - this run
   * - setup WNS, slow, sign-off
     - +0.24 ns (ideal clocks)
     - +0.017 ns
   * - hold WNS, fast, sign-off
     - not repaired
     - -0.023 ns (video outputs), -0.082 ns (shift)
   * - global route overflow
     - not run
     - 0
   * - router markers after detailed route
     - not run
     - 0
   * - antenna nets
     - not run
     - 1
   * - static IR drop
     - not measured
     - 0.11% (1.3 mV), before the ECO
   * - power, workload
     - not measured
     - 25.1 mW, 16.7 mW of it in the pads, before the ECO
   * - DRC
     - not run
     - 3,072 markers (back end, Pad.fR aside), density not finished

The macros, grid, crossings, structure, corners, parasitics, constraints, SDC, exceptions, power and IR drop
checks passed, as did the bench, gate simulation of the final netlist, coverage and mutants. IR drop was
taken at the supply pads with no sources configured. LVS passed 25 of 26 items. The one left compares the
partition's cell in the chip GDS with the partition's own GDS file, which the partition's flow rewrote
after the chip GDS was made.

Not done or unchecked
---------------------

* The fixes in ``eco.tcl`` for the SCLK inverter's placement came after the run and were not rerun, nor
  was a second ECO for the four early video outputs, the shift hold and the capacitance misses.
* The output window after routing was judged by sign-off only. ``vout_window.tcl`` ran on estimated
  parasitics.
* The chip was built on the partition's placed views shifted by its reported latency. Sign-off read its
  routed views, whose clock-to-output reached 2.08 ns at slow; the latency they carry (1.82 ns) is within
  0.03 ns of the one the trees were balanced to.
* Activ and GatPoly fill was left out: the kit's script did not end in reasonable time on this die.
* ``make`` was not used for these stages. The chip's chain depends on the partition's abstract, so a
  stale time stamp there rebuilds the partition's views. The stages were run with the rules' commands.
* Flat insertion and skew over both levels were not measured here.
* The scan_in pins of the partition, rewired by the chains, fail the equivalence and RTL comparisons of
  macro inputs. No configuration that exempts them was found in the time.
