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
