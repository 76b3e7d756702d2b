# Partition constraints of one mode, as timed on the routed database
# The port delays refer to the register nearest the mean clock arrival, which is measured on the
# extracted parasitics, so the SPEF is read before the constraints.
source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(HANDOFF_EDI_DIR)/6_final.odb
source $kit_dir/setRC.tcl
read_spef $::env(HANDOFF_EDI_DIR)/6_final.spef

set ::SIGNOFF_SCAN [dict get {func 0 shift 1} $::env(HANDOFF_MODE)]
set ::clock_tree_built 1
read_sdc constraints/dei_edi.sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC)
