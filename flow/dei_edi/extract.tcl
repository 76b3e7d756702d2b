# dei_edi extraction of a routed database into SPEF, in a session of its own because extraction changes
# the router's wires in the session's copy

source flow/common/kit.tcl
read_kit_libraries {slow} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_EXTRACT_ODB)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EDI_EXTRACT_SPEF)
