# Chip timing model of one corner in functional mode, from the routed database and its extraction
# Each corner has a session of its own: with several corners loaded, write_timing_model gives the fast
# view the slow corner's delays.
source flow/almere_dei/load.tcl
set corner $::env(HANDOFF_CORNER)
set lib $::env(HANDOFF_LIB)
chip_load 6_final constraints/almere_dei_func_scan.sdc constraints/almere_dei.sdc [list $corner]
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# Worst slack of each port, check and endpoint
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output} || [get_full_name $port] in $clock_ports} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 10] {
        set key [list [get_full_name $port] $delay [get_full_name [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
    }
  }
  return $slacks
}

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc write_text {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

# Early and late delays as the SDC's derates give them, for every cell and wire arc of an SDF. The timing
# checks are left to the delay calculator, since the SDF's values differ from its own (by 25 ps on the
# hold check of u_spi/read at the slow corner).
proc derate_sdf {from to early late} {
  set lines {}
  set checks 0
  foreach line [split [string map {"\\/" /} [read_text $from]] "\n"] {
    if {$checks || [regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
      incr checks [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
      continue
    }
    if {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line]} {
      set scaled ""
      while {[regexp -indices {\(([-0-9.]+)::([-0-9.]+)\)} $line all min max]} {
        append scaled [string range $line 0 [lindex $all 0]-1] [format "(%.6f::%.6f)" \
          [expr {[string range $line {*}$min] * $early}] [expr {[string range $line {*}$max] * $late}]]
        set line [string range $line [lindex $all 1]+1 end]
      }
      set line $scaled$line
    }
    lappend lines $line
  }
  write_text $to [join $lines "\n"]
}

# One model's arcs with the setup, hold, recovery and removal values of another model of the same cell
proc merge_checks {delays checks} {
  set ours [split [read_text $delays] "\n"]
  set theirs [split [read_text $checks] "\n"]
  if {[llength $ours] != [llength $theirs]} {
    error "the two models differ in length: [llength $ours] and [llength $theirs] lines"
  }
  set lines {}
  set depth 0
  set level -1
  set taken 0
  foreach line $ours other $theirs {
    if {[regsub -all {[-0-9.]+} $line #] ne [regsub -all {[-0-9.]+} $other #]} {
      error "the two models differ in form: '$line' and '$other'"
    }
    if {[regexp {timing_type : (setup|hold|recovery|removal)_} $line]} {
      set level $depth
      incr taken
    }
    lappend lines [expr {$level >= 0 ? $other : $line}]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth < $level} {
      set level -1
    }
  }
  if {$taken == 0} {
    error "no setup or hold arcs in $checks"
  }
  puts "setup and hold arcs taken from the annotated model: $taken"
  return $lines
}

# write_timing_model gives each edge arc of a clock output a table for the other transition too, which no
# path has (at the slow corner, a fall 47 ns after the rising vin_clk edge). Each edge keeps its own.
proc clock_output_arcs {lines pin} {
  set kept {}
  set depth 0
  set pin_depth -1
  set skip_depth -1
  set own 0
  foreach line $lines {
    if {[regexp "^\\s*pin\\(\"$pin\"\\)" $line]} {
      set pin_depth $depth
    }
    if {$pin_depth >= 0 && [regexp {timing_type : (rising|falling)_edge;} $line -> edge]} {
      set transition [dict get {rising rise falling fall} $edge]
    }
    if {$pin_depth >= 0 && $skip_depth < 0 && [regexp {^\s*(?:cell_)?(rise|fall)(?:_transition)?\(} $line -> table]} {
      if {$table eq $transition} {
        incr own
      } else {
        set skip_depth $depth
      }
    }
    if {$skip_depth < 0} {
      lappend kept $line
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$skip_depth >= 0 && $depth <= $skip_depth} {
      set skip_depth -1
    }
    if {$pin_depth >= 0 && $depth <= $pin_depth} {
      set pin_depth -1
    }
  }
  if {$own < 4} {
    error "the model has no rising and falling edge arcs to $pin"
  }
  return $kept
}

# No scan data pin captures in functional mode, as scan_en is held low. A Liberty arc cannot hold the scan
# links' bound, and as a setup arc it would time pa_d[7:0] against core_clk.
set_false_path -to [get_pins {*/SCD u_edi/scan_in*}]

# Port slack with the SDC's derates
set derated [port_slacks]

# The forwarded clock is taken out so that vin_clk's tree reaches the vout_clk pin and the model gets an
# arc from vin_clk to it. A board defines vout_clk again on that pin, and the arc gives its latency.
delete_generated_clock vout_clk

# write_timing_model leaves out every derate, on cells, nets and checks alike. The clock-to-output and clock
# tree arcs are kept without them, since a board applies its own 5% to a model's delays. The setup and hold
# arcs come from a second model on annotated delays instead: each cell and wire delay of the min analysis
# times 0.95 and of the max analysis times 1.05, with the derates set to 1. The SDF reader finds the flat
# names that hold a slash only once their escapes are taken out.
write_timing_model -library_name almere_dei_$corner -cell_name almere_dei $lib.delays

# Model on early and late delays
write_sdf -digits 6 -no_timestamp -no_version $lib.sdf
derate_sdf $lib.sdf $lib.derated.sdf 0.95 1.05
read_sdf -unescaped_dividers $lib.derated.sdf
report_annotated_delay -cell -net
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_timing_model -library_name almere_dei_$corner -cell_name almere_dei $lib.checks

# Every port path left must have the same slack on the annotated delays as with the derates.
set annotated [port_slacks]
set largest 0
dict for {key slack} $annotated {
  if {![dict exists $derated $key]} {
    error "port path [join $key] appears only once the delays are annotated"
  }
  set largest [expr {max($largest, abs($slack - [dict get $derated $key]))}]
  if {abs($slack - [dict get $derated $key]) > 0.001} {
    puts "port path [join $key]: $slack ns annotated, [dict get $derated $key] ns derated"
  }
}
puts [format "port paths: %d derated, %d annotated, largest difference %.4f ns" \
  [dict size $derated] [dict size $annotated] $largest]
if {[dict size $annotated] == 0 || $largest > 0.001} {
  error "annotated delays do not reproduce the derated port slack"
}

# Delay arcs of the first model, check arcs of the second
write_text $lib [join [clock_output_arcs [merge_checks $lib.delays $lib.checks] vout_clk] "\n"]
file delete $lib.delays $lib.checks $lib.sdf $lib.derated.sdf
