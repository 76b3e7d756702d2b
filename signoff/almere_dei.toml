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
sdc = ["constraints/almere_dei.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/almere_dei_shift.sdc"]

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
