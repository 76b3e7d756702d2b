# Video outputs: the earliest get delay at the fast corner, in a session with that corner alone
source [file dirname [info script]]/load.tcl
chip_load 4_2_repair constraints/almere_dei_func_scan.sdc constraints/almere_dei.sdc fast
set block [ord::get_db_block]

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A strong buffer at each output pad gives its input the clock pad's sharp edge. From the flops the
# rising output was 0.9 ns slower than vout_clk's own at the slow corner, which widened the window.
set tree_cells [hold_tree_cells]
foreach port [get_ports {vout_p0[*] vout_p1[*]}] {
  regexp {^(vout_p[01])\[(\d+)\]$} [get_name $port] -> bus bit
  set pad [$block findInst u_pad_${bus}_$bit/u_cell]
  set location [lmap value [$pad getLocation] {expr {$value / 1000.0}}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins u_pad_${bus}_$bit/u_cell/c2p] \
    -location $location -buffer_name vout_drive_${bus}_$bit -net_name vout_drive_net_${bus}_$bit
}

# The resizer leaves the nets into the output pads alone, so delay cells go in by hand ahead of the
# pads whose outputs change first, until each meets the margin. The window's late end is at the slow
# corner, on other outputs, which gain only the delay of their own cells. Whole steps take the long delay
# cell and the rest the short one: a long cell for the last 0.06 ns of a scan output's shortfall cost
# the window's late end 0.6 ns at slow on revision C's first build.
set margin 0.15
set step 0.24
set fine_step 0.06
set added 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  foreach port [get_ports {vout_p0[*] vout_p1[*]}] {
    set slack [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]
    if {$slack >= $margin} {
      continue
    }
    regexp {^(vout_p[01])\[(\d+)\]$} [get_name $port] -> bus bit
    set drive [[[[$block findInst u_pad_${bus}_$bit/u_cell] findITerm c2p] getNet] getFirstOutput]
    set pin [get_pins [[$drive getInst] getName]/A]
    set coarse [expr {int(($margin - $slack) / $step)}]
    set fine [expr {int(ceil(($margin - $slack - $coarse * $step) / $fine_step))}]
    foreach {count cell} [list $coarse sg13g2_dlygate4sd3_1 $fine sg13g2_dlygate4sd1_1] {
      for {set index 0} {$index < $count} {incr index} {
        incr added
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name vout_delay_$added \
          -net_name vout_delay_net_$added
      }
    }
  }
}
puts "vout delay cells: $added"
detailed_placement
check_placement -verbose
release_tree_cells $tree_cells

# supplies of the cells added since the grid
global_connect
write_db $chip_dir/4_cts.odb
