# Cell count of the synthesised netlist, with and without ABC's buffers

read_db $::env(EDI_BUILD)/1_synth.odb

set counts [dict create cells 0 buffers 0 macros 0 flops 0 clock_gates 0 ties 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  switch -glob $name {
    sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers }
    sg13g2_*df* { dict incr counts flops }
    sg13g2_*lgcp* { dict incr counts clock_gates }
    sg13g2_tie* { dict incr counts ties }
  }
}

dict with counts {
  puts [format "cells %d, without buffers %d, without buffers and ties %d" \
    $cells [expr {$cells - $buffers}] [expr {$cells - $buffers - $ties}]]
  puts [format "flops %d, clock gates %d, buffers %d, ties %d, macros %d" $flops $clock_gates $buffers $ties $macros]
}
puts [format "standard-cell area %.0f um2" $area]
