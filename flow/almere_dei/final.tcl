# Chip final views: database, DEF and netlist, then parasitics and timing at both corners
source [file dirname [info script]]/load.tcl
chip_load [expr {[info exists ::env(CHIP_FINAL_FROM)] ? $::env(CHIP_FINAL_FROM) : "6_5_eco"}] \
  constraints/almere_dei_func_scan.sdc
set block [ord::get_db_block]
set reports $chip_dir/reports

# Signal ports
# Each signal port's shape lies on its bond pad, whose pin stack runs from Metal2 to TopMetal2. The shape
# goes on the stack's Metal5, so that no signal net is drawn above the routing layers.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $metal5 {*}$corners
        incr moved_ports
      }
    }
  }
}
puts "signal ports on Metal5: $moved_ports"

# REVISION select nets join their pins as each bit's Via1 sets them
source [file dirname [info script]]/revision.tcl
revision_join

# Names that start with a digit
# The ECO rounds name their cells and nets after their stage (6_4_1_eco_long_wire_2), and write_verilog
# escapes a name for a slash or a bracket but not for a leading digit, so a top-level one made the
# netlist unreadable (sign-off's netlist export and flat timing stopped on a syntax error). Each such
# name takes the prefix chip_.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![regexp {^[0-9]} $name]} {
    continue
  }
  set taken [expr {[string match *dbInst* $object] ? [$block findInst chip_$name] : [$block findNet chip_$name]}]
  if {$taken ne "NULL"} {
    error "cannot rename $name: chip_$name exists"
  }
  $object rename chip_$name
  incr renamed
}
puts "names that started with a digit: $renamed"

# The router's patches live in the database and the DEF only, so both are written first.
write_db $chip_dir/6_final.odb
write_def $chip_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $chip_dir/6_final.v

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $chip_dir/6_final.spef
source [file dirname [info script]]/spef_corners.tcl
write_corner_spefs $chip_dir/6_final.spef
read_spef -corner slow $chip_dir/6_final_slow.spef
read_spef -corner fast $chip_dir/6_final_fast.spef

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} -digits 3 \
  > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns
report_design_area
