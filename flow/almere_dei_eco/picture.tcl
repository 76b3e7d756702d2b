# Picture of the late change's area (doc/layout_eco.png): new cells highlighted over the frozen layout

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# new cells and their extent
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *eco_* $name] || [string match *motion_total* $name] || [string match *cfg_cut_threshold* $name]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
foreach pattern {*eco_* *motion_total* *cfg_cut_threshold*} {
  select -type Inst -name $pattern -highlight 0
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set margin [expr {100 * $dbu}]
set area [list [expr {([lindex $xs [expr {$count / 20}]] - $margin) / double($dbu)}] \
  [expr {([lindex $ys [expr {$count / 20}]] - $margin) / double($dbu)}] \
  [expr {([lindex $xs [expr {$count * 19 / 20}]] + $margin) / double($dbu)}] \
  [expr {([lindex $ys [expr {$count * 19 / 20}]] + $margin) / double($dbu)}]]
puts "picture area $area, $count new cells"
save_image -area $area -width 640 [file normalize $::env(PICTURE)]
