# REVISION bits of the patched netlist, set by moving one Via1 each on the routed database
# REVISION_IN and REVISION_OUT are stages of CHIP_DIR; REVISION_NETLIST is the patched synthesis.
source flow/almere_dei/revision.tcl
set chip_dir $::env(CHIP_DIR)
read_db $chip_dir/$::env(REVISION_IN).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# each bit's value in the patched netlist: the tie cell that synthesis left in its wrapper
set file [open $::env(REVISION_NETLIST)]
set netlist [read $file]
close $file
set wanted {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set start [string first "u_reg_file.u_revision_$bit (" $netlist]
  set start [string last "\nmodule " $netlist $start]
  set end [string first "endmodule" $netlist $start]
  if {$start < 0 || $end < 0} {
    error "no wrapper module for revision bit $bit in $::env(REVISION_NETLIST)"
  }
  set module [string range $netlist $start $end]
  set high [regexp {sg13g2_tiehi} $module]
  set low [regexp {sg13g2_tielo} $module]
  if {$high == $low} {
    error "revision bit $bit: the patched wrapper holds [expr {$high ? "both ties" : "no tie"}]"
  }
  lappend wanted $high
}

set moved 0
set cut [ord::microns_to_dbu 0.095]
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set value [revision_reserved_value $bit]
  if {$value == [lindex $wanted $bit]} {
    continue
  }

  # The cut over the old tie's output goes and one over the new tie's comes. The final stage draws the
  # strap from these and joins the pins as the cuts say.
  lassign [lindex [lindex [revision_shapes $bit $value] 1] 1] from_x from_y
  lassign [lindex [lindex [revision_shapes $bit [expr {!$value}]] 1] 1] to_x to_y
  foreach obstruction [revision_reserved $bit] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Via1" && ([$box xMin] + [$box xMax]) / 2 == $from_x &&
        ([$box yMin] + [$box yMax]) / 2 == $from_y} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  odb::dbObstruction_create $block [$tech findLayer Via1] [expr {$to_x - $cut}] [expr {$to_y - $cut}] \
    [expr {$to_x + $cut}] [expr {$to_y + $cut}]
  if {[revision_reserved_value $bit] == $value} {
    error "revision bit $bit: the Via1 did not move"
  }
  puts "revision bit $bit: Via1 moved from [expr {$value ? "tie_high" : "tie_low"}] to [expr {$value ? "tie_low" : "tie_high"}]"
  incr moved
}

set value 0
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set value [expr {$value | ([lindex $wanted $bit] << $bit)}]
}
puts [format "REVISION 0x%02X, %d vias moved" $value $moved]
write_db $chip_dir/$::env(REVISION_OUT).odb
