# Almere-DEI chip, frozen design
include = "signoff/almere_dei.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/almere_dei/1_synth.v"
odb = "build/almere_dei/6_final.odb"
gds = "build/almere_dei/6_final.gds"

# The bench's twelve runs are taken, so these run as a second bench of the same top: a line width of 8
# modulo 128, whose last history word closes while the word before's access sequence runs, and fields whose
# width changes between 48, 288 and 408 with no reset, whose history words past those that complete fields
# have written since the clear flag was set must read 0
[[extra_bench]]
top = "almere_dei_tb"
files = ["tb/almere_dei_tb.sv"]
plusargs = ["+test=width_264", "+test=width_grow"]

[[mode]]
name = "func"
sdc = ["constraints/almere_dei.sdc", "constraints/almere_dei_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/almere_dei_shift.sdc", "constraints/almere_dei_shift_scan_en.sdc"]

[decks]
# the extra rules take over an hour on this die, and a release leaves them out at this size; make kit-drc
# (kit-drc-eco) runs the kit's extra deck on the whole GDS beside sign-off
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "dei_edi"
lef = "build/dei_edi/dei_edi.lef"
gds = "build/dei_edi/6_final.gds"
lib = { slow = "build/dei_edi/dei_edi_slow.lib", typical = "build/dei_edi/dei_edi_typ.lib", fast = "build/dei_edi/dei_edi_fast.lib" }

# corners, with the pad ring's own Liberty
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# output pads' outside pins: the board's 8 pF and 10 pF lie above the pad's Liberty limit and inside its tables
# registers clocked apart for pin timing
[[timing.offset]]
name = ["u_spi/shift_out*"]
reason = "MISO's shift register launches on SCLK's falling edge (SPI mode 0) through the inverted branch of the SCLK tree, so its clock arrives apart from the rising-edge port registers by design: in scan shift, 1.506 ns after their mean at the slow corner on the 3,490 um layout (1.455 ns on the 3,400 um one)"

[[timing.macro_pin]]
name = ["u_pad_vout_clk/u_cell/pad", "u_pad_vout_p0_*/u_cell/pad", "u_pad_vout_p1_*/u_cell/pad", "u_pad_spi_miso/u_cell/pad"]
reason = "sg13g2_IOPadOut16mA drives the board's load; its delay tables reach 15 pF against a 2.1 pF Liberty limit"

# scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains, lockup latches, the output select ahead of vout_p0[7:0] and the select ahead of each partition scan input are added in layout; with scan_en low the chip is as its RTL"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches between clock trees in the scan chains, open while the launching clock is low"

[[allow]]
what = "latch"
names = ["spare*_latch"]
reason = "each spare cluster holds one lockup latch for a metal fix that joins a register to a chain across clock trees; it waits with D tied low, reset tied inactive and its gate on core_clk"

# clock-domain crossings, as the interface document describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.video_reset", "u_spi.rd_toggle", "u_spi.wr_toggle", "u_video_rst_sync.rst_q", "u_vin_fifo.rd_ack", "u_vin_fifo.rd_gray", "u_vin_fifo.rd_ptr[4]", "u_vin_fifo.rd_stop", "u_vin_fifo.wr_ack", "u_vin_fifo.wr_gray", "u_vin_fifo.wr_ptr[4]", "u_vin_fifo.wr_stop", "u_vout_fifo.rd_ack", "u_vout_fifo.rd_gray", "u_vout_fifo.rd_ptr[4]", "u_vout_fifo.rd_stop", "u_vout_fifo.wr_ack", "u_vout_fifo.wr_gray", "u_vout_fifo.wr_ptr[4]", "u_vout_fifo.wr_stop"]
reason = "Gray FIFO pointers, flush handshakes, SPI toggles and the soft reset request, each into a two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.*"]
modes = ["func"]
reason = "the SPI registers take rst_n directly, since SCLK runs only within frames, which the host starts after reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and releases through one synchroniser per domain"

[[crossing]]
scheme = "qualified"
from = ["u_vin_fifo.mem", "u_vout_fifo.mem"]
reason = "FIFO words, read only once the synchronised write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_spi.wdata", "u_spi.addr"]
reason = "SPI address and write data, held from the frame until the register file takes them two core cycles after the synchronised write or read toggle"

[[crossing]]
scheme = "static"
from = ["u_reg_file.cfg_lines"]
reason = "FIELD_LINES is changed by the host only while the video domain is held in reset"

[[crossing]]
scheme = "other"
from = ["u_reg_file.spi_rdata"]
to = ["u_spi.shift_out"]
reason = "read data, held in the core domain from the read toggle until the SCLK shift register loads it in the turnaround byte, a whole SCLK cycle later"

[[crossing]]
scheme = "other"
from = ["pa_d"]
to = ["u_edi.scan_in"]
reason = "port A's low byte reaches the partition's scan inputs in functional mode, as in the RTL; scan_en is low there, so the partition captures none of it"

# The REVISION wrappers (revision_tie) hold one constant assignment each, and their bits are set in the
# layout by a via. Coverage here counts lines and branches, of which they have none, so they need no
# exclusion (an exclusion that matches no point fails). The bench reads the register at 0x09.
