# Slack at the ports of the chip's timing model, one corner, on the board side of the chip's functional
# constraints. Prints one line a path: SLACK port max|min launch_clock capture_clock slack check capture_edge.
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_BOARD_V)
link_design board
read_sdc $::env(HANDOFF_BOARD_SDC)
set_propagated_clock [all_clocks]

proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "-" : [get_name $clock]}
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || [llength [get_clocks -quiet $name]]} {
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 100 -endpoint_path_count 100] {
      set edge [$path target_clk_edge]
      set edge [expr {$edge eq "NULL" ? "-" : [dict get {^ rise v fall} [$edge transition]]}]
      puts [format "SLACK %s %s %s %s %.4f %s %s" $name $delay [clock_name [get_property $path startpoint_clock]] \
        [clock_name [get_property $path endpoint_clock]] [get_property $path slack] \
        [string map {" " _} [$path check_role]] $edge]
    }
  }
}
