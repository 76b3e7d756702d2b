# dei_edi global placement

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_BUILD)/3_pdn.odb
read_sdc constraints/dei_edi.sdc
source $kit_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# routing resources
# Metal1 stays for cell pins and rails. The reductions on the lower layers leave room for pin access and are
# read by the routability-driven placer too.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Cells take about 45% of the free area. A target density of 0.6 leaves the routability mode room to spread the
# correlator without pulling it away from the SRAM pins.
set density $::env(EDI_PLACE_DENSITY)
if {$::env(EDI_TIMING_DRIVEN)} {
  global_placement -density $density -routability_driven -timing_driven
} else {
  global_placement -density $density -routability_driven
}

# supplies of the cells added since the grid
global_connect
write_db $::env(EDI_BUILD)/4_1_global.odb
