# Almere-DEI chip level
kind = "block"
kit = "ihp-sg13g2"
cells = 16000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"

[decks]
density = true

[timing]
max_delay_ns = 11.4

# scan shift, every domain on core_clk
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.4286
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "vin_clk"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "vout_clk"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.35]

# video input ports
[[timing.port]]
name = "pa_d*"
modes = ["func"]
input_ns = [1.5, 7.0]

[[timing.port]]
name = "pb_d*"
modes = ["func"]
input_ns = [1.5, 7.0]

# video output, against the forwarded clock's next rising edge
[[timing.port]]
name = "vout_*"
modes = ["func"]
output_ns = [-1.0, 6.968]
load_ff = 8000

# SPI mode 0, against the rising SCLK edge
[[timing.port]]
name = "spi_*"
modes = ["func"]
input_ns = [40.0, 75.0]
output_ns = [0.0, 5.0]
load_ff = 10000

# tester in scan shift
[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 15.0]
output_ns = [0.0, 10.0]
load_ff = 8000

# throughput: one field line of 1,920 pixels in 2,593 core cycles
[[goal]]
figure = "bench_line_cycles"
max = 2593

# outline at RTL freeze: 48% of the core holds the frozen netlist's routed standard cells
# (894,800 um2, both levels) and the nine SRAMs (2,831,774 um2), a core of 2,786 um square;
# with 350 um a side for the pad ring and seal ring, a square die of at most 3,490 um
[[goal]]
figure = "die_area_um2"
max = 12180100
