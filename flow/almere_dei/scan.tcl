# Scan flops in place of the chip's registers; the chains are stitched after global placement
source [file dirname [info script]]/load.tcl
chip_load 2_1_floorplan

# Before the power grid: scan_replace fails on this kit once the grid exists
scan_replace

write_db $chip_dir/2_2_scan.odb
