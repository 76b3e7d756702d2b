# Partition constraints of one mode, as timed on the routed database
# The port delays refer to the register nearest the mean clock arrival, which is measured on the
# extracted parasitics of both corners, so the SPEF is read before the constraints.
source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(HANDOFF_EDI_DIR)/6_final.odb
source $kit_dir/setRC.tcl
read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(HANDOFF_SPEF_FAST)

set ::SIGNOFF_SCAN [dict get {func 0 shift 1} $::env(HANDOFF_MODE)]
set ::clock_tree_built 1
read_sdc constraints/dei_edi.sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC)
