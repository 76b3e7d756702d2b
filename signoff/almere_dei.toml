# Almere-DEI chip, frozen design
include = "signoff/almere_dei.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/almere_dei/1_synth.v"
odb = "build/almere_dei/6_final.odb"
gds = "build/almere_dei/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/almere_dei.sdc", "constraints/almere_dei_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/almere_dei_shift.sdc", "constraints/almere_dei_shift_scan_en.sdc"]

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
[[timing.macro_pin]]
name = ["u_pad_vout_clk/u_cell/pad", "u_pad_vout_p0_*/u_cell/pad", "u_pad_vout_p1_*/u_cell/pad", "u_pad_spi_miso/u_cell/pad"]
reason = "sg13g2_IOPadOut16mA drives the board's load; its delay tables reach 15 pF against a 2.1 pF Liberty limit"

# scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains, lockup latches and the output select ahead of vout_p0[7:0] are added in layout; with scan_en low the chip is as its RTL"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches between clock trees in the scan chains, open while the launching clock is low"
