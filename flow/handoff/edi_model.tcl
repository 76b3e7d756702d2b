# Partition timing model of one corner, from its routed database and that corner's extraction
# Each corner has a session of its own: with several corners loaded, write_timing_model gives the fast
# view the slow corner's delays.
set corner $::env(HANDOFF_CORNER)
set edi_dir $::env(HANDOFF_EDI_DIR)
source flow/common/kit.tcl
read_kit_libraries [list $corner] {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $edi_dir/6_final.odb

set dei_edi_views 1
set ::clock_tree_built 1
read_sdc constraints/dei_edi.sdc
source $kit_dir/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# The chip's clock latency reaches the partition pin, so the model carries none of its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dei_edi_$corner -cell_name dei_edi $::env(HANDOFF_LIB)
