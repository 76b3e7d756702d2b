# The point just outside an SRAM's halo, across from one of its pins, in dbu
proc beside_sram_pin {iterm halo_um} {
  set outline [[$iterm getInst] getBBox]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clear [ord::microns_to_dbu [expr {$halo_um + 1.0}]]
  set edges [list [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $clear}] $y] \
               [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $clear}] $y] \
               [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $clear}]] \
               [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $clear}]]]
  return [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
}
