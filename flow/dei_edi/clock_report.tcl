# Flop clock arrival figures, shared by the stages after the tree

# Clock arrival at the flops' clock pins, late at the slow corner and early at the fast one. Clock gates and
# SRAMs are left out. Returns the mean arrival at each corner.
proc report_register_arrivals {} {
  set late {}
  set early {}
  set means {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  foreach corner {slow fast} times [list [lsort -real $late] [lsort -real $early]] {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "register clock arrival %s: %d pins, %.3f to %.3f ns, mean %.3f, spread %.3f" $corner \
      [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
    lappend means $corner $mean
  }
  return $means
}

# The chip's tree allows for this latency from the clk pin to the flops.
proc write_clock_latency {file} {
  set latency [open $file w]
  dict for {corner mean} [report_register_arrivals] {
    puts $latency [format "%s %.3f" $corner $mean]
  }
  close $latency
}
