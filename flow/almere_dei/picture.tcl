# Small placed-chip picture for the README (doc/layout.png)

read_db $::env(CHIP_DIR)/3_place.odb

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$edge / double($dbu)} }]
save_image -area $area -width 640 [file normalize $::env(PICTURE)]
