# Small routed picture of a level for the documents; at the chip the partition shows as its abstract

read_db $::env(PICTURE_ODB)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$edge / double($dbu)} }]
save_image -area $area -width 640 [file normalize $::env(PICTURE)]
