# dei_edi scan chains, stitched by placed location

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_BUILD)/4_1_global.odb

set block [ord::get_db_block]
set chain_count 8
set stitch_nets 0

# Move an input pin onto a net. A tie cell left driving nothing goes with its net.
proc reconnect_tied {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set rest [$old getITerms]
    if {[llength $rest] == 1 && [string match sg13g2_tie* [[[[lindex $rest 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $rest 0] getInst]
      set rest {}
    }
    if {[llength $rest] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
}

# scan flops and clock gates
set flops {}
set gates {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_sdf* { lappend flops $inst }
    sg13g2_slgcp* { lappend gates $inst }
  }
}

# scan enable
# Every scan flop shifts on scan_en, and every clock gate opens on it so that the shift reaches gated banks.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [concat $flops $gates] {
  reconnect_tied [$inst findITerm SCE] $scan_enable
}

# chain order
# A serpentine over horizontal stripes, alternating in direction, keeps each stitch short. Its length is least
# for stripes near sqrt(3 A / N) high, 26 um for 5,400 flops over 1.2 mm2. The order is then cut into equal
# parts, one a chain.
set free_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set free_area [expr {$free_area - double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY]}]
  }
}
set stripe [expr {round(sqrt(3.0 * $free_area / [llength $flops]))}]
puts [format "scan stripe %.1f um" [expr {$stripe / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $stripe}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along [$inst getName] $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
  lappend ordered [lindex $entry 3]
}

set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set members [lrange $ordered $start [expr {$end - 1}]]
  set start $end

  # A chain must not end on the first stage of a synchroniser, whose output would then reach a port.
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && [string match -nocase *sync* [[lindex $members $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan chain $chain holds only synchroniser stages"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $members {
    reconnect_tied [$inst findITerm SCD] $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_stitch_[incr stitch_nets]]
      $output connect $previous
    }
  }

  # The output port was tied low in RTL; it now follows the chain's last flop.
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  $port disconnect
  foreach driver [$tied getITerms] {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $tied
  $port connect $previous

  puts [format "scan chain %d: %d flops, %s to %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts "scan flops $total, clock gates [llength $gates]"

# supplies of the cells added since the grid
global_connect
write_db $::env(EDI_BUILD)/4_2_scan.odb
