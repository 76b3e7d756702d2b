# Shared ties on macro pins
# Usage: source flow/common/ties.tcl; share_macro_ties

# The tie repair gives every SRAM pin held constant (BIST, byte mask, delay) a tie cell of its own, about
# 1,500 at the chip and 640 in the partition. Neighbouring pins of one macro at one value share a tie
# here, at most eight (the kit's fanout limit) and no two closer than 1.5 um, which saved the area that the
# spare clusters took. The shared ties and their nets are kept from later tie repairs.
proc share_macro_ties {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq {} || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    set pin [lindex $loads 0]
    set macro [$pin getInst]
    set box [$pin getBBox]
    # along the macro's pin edge: its longer side
    set outline [$macro getBBox]
    set along [expr {[$outline getDX] >= [$outline getDY] ? [$box xMin] : [$box yMin]}]
    dict lappend groups "[$macro getName] [[$inst getMaster] getName]" [list $along $inst $pin]
  }

  set before 0
  set after 0
  set min_gap [expr {int(1.5 * [$block getDbUnitsPerMicron])}]
  dict for {key members} $groups {
    set master [lindex $key 1]
    set ordered [lsort -integer -index 0 $members]
    # Pins closer than min_gap go to different ties: on the first chip build the router joined two
    # neighbouring pins 0.51 um apart (a gap of 0.25 um) by a short Metal2 jog, which sign-off's
    # extraction graph does not join, and the net read as partially extracted.
    set chunks {}
    foreach entry $ordered {
      set placed 0
      for {set c 0} {$c < [llength $chunks]} {incr c} {
        set chunk [lindex $chunks $c]
        if {[llength $chunk] < 8 && [lindex $entry 0] - [lindex $chunk end 0] >= $min_gap} {
          lset chunks $c [concat $chunk [list $entry]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend chunks [list $entry]
      }
    }
    foreach chunk $chunks {
      lassign [lindex $chunk 0] - keeper keeper_pin
      set net [$keeper_pin getNet]
      foreach entry [lrange $chunk 1 end] {
        lassign $entry - tie pin
        set old [$pin getNet]
        $pin disconnect
        $pin connect $net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
      $keeper setDoNotTouch 1
      $net setDoNotTouch 1
      incr before [llength $chunk]
      incr after
    }
  }
  puts "macro pin ties: $before shared by $after"
}
