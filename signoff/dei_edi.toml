# Edge-directed interpolator partition
include = "signoff/dei_edi.limits.toml"
design = "designs/dei_edi.json"

[files]
synth = "build/dei_edi/1_synth.v"
odb = "build/dei_edi/6_final.odb"
gds = "build/dei_edi/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dei_edi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dei_edi.sdc"]
vars = { SIGNOFF_SCAN = "1" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# port budgets: the chip side takes 60% of the period at the data ports and 30% at rst_n,
# since both sides register the data ports and rst_n comes from the chip's reset synchronizer
[[timing.port]]
name = "in_*"
input_pct = [0.875, 60.0]

[[timing.port]]
name = "cfg_*"
input_pct = [0.875, 60.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.875, 60.0]

[[timing.port]]
name = "rst_n"
input_pct = [0.875, 30.0]

[[timing.port]]
name = "*"
input_ns = [0.1, 0.1]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "latch"
names = ["spare*_latch"]
reason = "each spare cluster holds one lockup latch for a metal fix that joins a register to a chain across clock trees; it waits with D tied low, reset tied inactive and its gate on clk"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has one clock and no reset bypass, so test mode changes nothing inside it; the port keeps the boundary the same as the chip's other test-mode units"

# the partition alone at its ports, for what the chip's pins hide (out_tail reads only as == 2 there)
[[extra_bench]]
top = "dei_edi_tb"
files = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "tests/dei_edi_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +consist=5", "+seed=3 +consist=1"]
