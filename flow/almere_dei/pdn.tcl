# Chip power grid: core ring and straps on the top metals, Metal5 over the SRAMs, the partition from TopMetal2
source [file dirname [info script]]/load.tcl
chip_load 2_2_scan
set block [ord::get_db_block]

# Supply connections of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
source [file dirname [info script]]/../common/spares.tcl
global_connect_all

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The ring sits in the 30 um between the pad cells and the core and
# takes its feed from the pad ring's own supply buses. TopMetal2 runs across, and the kit's rules want
# 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um (TM2.bR): the two rings
# stand 5.0 um apart, and the inner ring 3.0 um off the core keeps 5.86 um from the last TopMetal2 strap
# below the core's top edge (its edge 2.86 um inside the core). The outer ring's edge stays 25 um off
# the core, where it was with 10 um rings 3 um apart.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 8.5 -spacings 5.0 -core_offsets 3.0 \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs facing north or south. Their VDD!, VDDARRAY! and VSS! pins run upright on
# Metal4; Metal5 straps 12.5 um apart put at least one VDD strap across the 39 um
# periphery supply at the pin edge in either orientation.
define_pdn_grid -macro -name sram_grid -voltage_domains CORE -cells $sram_masters \
  -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# OB3 is turned, so its supply pins run across and Metal5 would lie along them.
# Its own TopMetal1 straps, 15 um apart, reach the 47 um periphery supply at the
# pin edge and drop onto the pins through stacked vias.
define_pdn_grid -macro -name sram_turned_grid -voltage_domains CORE -cells $sram_masters \
  -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_turned_grid -layer TopMetal1 -width 6.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram_turned_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned_grid -layers {TopMetal1 TopMetal2}

# The partition brings its own grid with supply pins on TopMetal1
define_pdn_grid -macro -name partition_grid -voltage_domains CORE -cells dei_edi -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

pdngen

source [file dirname [info script]]/revision.tcl
revision_check_grid

write_db $chip_dir/2_floorplan.odb
save_image -resolution 2 $chip_dir/2_floorplan.png
save_image -resolution 2 -display_option {Nets/* false} -display_option {Shape\ Types/Routing/* false} \
  $chip_dir/2_floorplan_macros.png
