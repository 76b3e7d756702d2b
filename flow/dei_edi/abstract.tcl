# dei_edi views for the chip level: abstract LEF and one Liberty model for each corner
# Each corner has a session of its own. With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, which would hide hold misses at the chip.

set corner $::env(EDI_CORNER)
source flow/common/kit.tcl
read_kit_libraries [list $corner] {RM_IHPSG13_1P_1024x64_c2_bm_bist}
set source $::env(EDI_ABSTRACT_SOURCE)
read_db $::env(EDI_BUILD)/$source.odb
set dei_edi_views 1
if {$source eq "6_final"} {
  set ::clock_tree_built 1
}
read_sdc constraints/dei_edi.sdc
source $kit_dir/setRC.tcl
if {$source eq "6_final"} {
  read_spef $::env(EDI_BUILD)/6_final_$corner.spef
} else {
  estimate_parasitics -placement
}

# The chip's clock latency reaches the partition pin, so the model carries none of its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dei_edi_$corner -cell_name dei_edi $::env(EDI_BUILD)/dei_edi_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(EDI_BUILD)/dei_edi.lef
}
