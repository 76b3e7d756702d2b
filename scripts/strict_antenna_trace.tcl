# Which instance and nets hold each gate that the stricter antenna deck marks, and whether those nets reach
# a pin of the level's database (the partition's edge, or a chip port). Reads the points of
# scripts/strict_antenna_points.py for one cell and that cell's routed database.
# Env: TRACE_ODB (database), TRACE_POINTS (points file), TRACE_CELL (cell name in the points file),
# TRACE_NETS (the GDS trace of scripts/strict_antenna_points.py --nets).
# For each point it prints the instance whose outline holds it (fill, decap and tap cells aside) and, for
# each of its input nets, the number of block pins on that net. A point that no instance holds, or a
# points file with no line for the cell, fails the run.
# A second line for each gate gives its pin, net, driver, wire and OpenROAD's own ratio. A gate whose traced
# wires lie on no input net of its instance, or on several, fails the run.
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell $::env(TRACE_CELL)
set fh [open $::env(TRACE_POINTS)]
set points {}
foreach line [split [read $fh] "\n"] {
  if {[llength $line] == 4 && [lindex $line 0] eq $cell} { lappend points [lrange $line 1 3] }
}
close $fh
if {[llength $points] == 0} {
  puts "TRACE ERROR no point for cell $cell in $::env(TRACE_POINTS)"
  exit 1
}
set missed 0
set crossing 0
set holders [dict create]
foreach p $points {
  lassign $p px py ratio
  set x [expr {round($px * $dbu)}]
  set y [expr {round($py * $dbu)}]
  set held {}
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {$x < [$b xMin] || $x > [$b xMax] || $y < [$b yMin] || $y > [$b yMax]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {fill|decap|tap} $master]} continue
    lappend held $inst
  }
  dict set holders "$px $py" $held
  if {[llength $held] == 0} {
    puts "TRACE ERROR gate at $px $py (ratio $ratio) lies in no instance"
    incr missed
    continue
  }
  foreach inst $held {
    set nets 0
    set pinned {}
    foreach it [$inst getITerms] {
      if {![$it isInputSignal]} continue
      set net [$it getNet]
      if {$net eq "NULL"} continue
      incr nets
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        foreach t $bterms { lappend pinned "[[$it getMTerm] getName]:[$t getName]" }
      }
    }
    if {[llength $pinned] > 0} { incr crossing }
    puts [format "TRACE gate %.3f %.3f ratio %s in %s (%s): %d input nets, %d reach a pin %s" \
      $px $py $ratio [$inst getName] [[$inst getMaster] getName] $nets [llength $pinned] $pinned]
  }
}
puts "TRACE $cell: [llength $points] gates, $crossing instances with an input net on a pin, $missed gates in no instance"

# GDS trace of each gate
set traced [dict create]
set fh [open $::env(TRACE_NETS)]
foreach line [split [read $fh] "\n"] {
  if {[llength $line] >= 7 && [lindex $line 0] eq $cell} {
    dict set traced "[lindex $line 1] [lindex $line 2]" [lrange $line 3 end]
  }
}
close $fh

proc wire_segments {net} {
  set segments {}
  if {[$net getWire] eq "NULL"} {
    return $segments
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} continue
      set box [$shape getBox]
      lappend segments [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $segments
}

proc pin_distance {iterm x y} {
  set nearest Inf
  foreach geometry [$iterm getGeometries] {
    set box [lindex $geometry 1]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  return $nearest
}

# Cumulative ratio of each pin on the metal layers that the plain limit governs, that is before the
# driver's diffusion joins and check_antennas raises the limit.
proc openroad_ratios {net report} {
  check_antennas -verbose -net [$net getName] -report_file $report
  set fh [open $report]
  set text [read $fh]
  close $fh
  set rows [dict create]
  set pin ""
  set layer ""
  set area ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set area ""
      continue
    }
    if {$area eq "" && [regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> area]} continue
    if {[string match *Metal* $layer] && $area ne "" &&
        [regexp {^\s*Required ratio:\s+(\S+) \(Cumulative area\)} $line -> limit] && $limit > 0} {
      dict lappend rows $pin [list $layer $area $limit]
    }
  }
  set ratios [dict create]
  dict for {pin layers} $rows {
    set plain [tcl::mathfunc::min {*}[lmap row $layers {lindex $row 2}]]
    set best [list "" -1 $plain]
    foreach row $layers {
      if {[lindex $row 2] == $plain && [lindex $row 1] > [lindex $best 1]} {
        set best $row
      }
    }
    dict set ratios $pin $best
  }
  return [list $ratios $text]
}

set report_dir [file dirname $::env(TRACE_NETS)]
set report [file join $report_dir openroad_antenna_$cell.rpt]
set combined [open [file join $report_dir openroad_antennas_$cell.rpt] w]
set segments [dict create]
set openroad [dict create]
set unmatched 0
set nets_seen [dict create]
foreach p $points {
  lassign $p px py ratio
  if {![dict exists $holders "$px $py"] || [llength [dict get $holders "$px $py"]] == 0} continue
  if {![dict exists $traced "$px $py"]} {
    puts "TRACE ERROR gate at $px $py has no line in $::env(TRACE_NETS)"
    incr unmatched
    continue
  }
  set fields [dict get $traced "$px $py"]
  set joined [lindex $fields 2]
  set probes [lrange $fields 3 end]
  set x [expr {$px * $dbu}]
  set y [expr {$py * $dbu}]

  # input nets of the holding instances that carry the traced wires
  set inputs {}
  set matched {}
  foreach inst [dict get $holders "$px $py"] {
    foreach it [$inst getITerms] {
      if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
      lappend inputs $it
      set net [$it getNet]
      if {![dict exists $segments [$net getName]]} {
        dict set segments [$net getName] [wire_segments $net]
      }
      foreach probe $probes {
        lassign [split $probe :] layer probe_x probe_y
        set probe_x [expr {round($probe_x * $dbu)}]
        set probe_y [expr {round($probe_y * $dbu)}]
        foreach segment [dict get $segments [$net getName]] {
          lassign $segment segment_layer x0 y0 x1 y1
          if {$segment_layer eq $layer && $probe_x >= $x0 && $probe_x <= $x1 && $probe_y >= $y0 && $probe_y <= $y1} {
            lappend matched $it
            break
          }
        }
        if {[lsearch -exact $matched $it] >= 0} break
      }
    }
  }
  set matched_nets [lsort -unique [lmap it $matched {[$it getNet] getName}]]
  if {[llength $matched_nets] != 1} {
    puts "TRACE ERROR gate at $px $py: the traced wires lie on [llength $matched_nets] input nets of its instance ($matched_nets)"
    incr unmatched
    continue
  }
  set net [[lindex $matched 0] getNet]
  dict set nets_seen [$net getName] 1

  # pin and its distance from the gate
  set pins [lmap it $matched {string cat [[$it getInst] getName] / [[$it getMTerm] getName]}]
  set gap [tcl::mathfunc::min {*}[lmap it $matched {pin_distance $it $x $y}]]
  set nearest [lindex $matched 0]
  foreach it $inputs {
    if {[pin_distance $it $x $y] < [pin_distance $nearest $x $y]} {
      set nearest $it
    }
  }
  set nearest_note ""
  if {[lsearch -exact $matched $nearest] < 0} {
    set nearest_note [format " (nearest pin %s, %.2f um)" [[$nearest getMTerm] getName] [expr {[pin_distance $nearest $x $y] / $dbu}]]
  }

  set drivers {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      lappend drivers "[[$it getInst] getName] ([[[$it getInst] getMaster] getName])"
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend drivers "port [$term getName]"
    }
  }
  if {[llength $drivers] == 0} {
    set drivers {none}
  }

  set lengths [dict create Metal1 0 Metal2 0 Metal3 0 Metal4 0 Metal5 0]
  foreach segment [dict get $segments [$net getName]] {
    lassign $segment layer x0 y0 x1 y1
    dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
  }
  set wire [join [lmap {layer length} $lengths {format "%s %.1f" $layer [expr {double($length) / $dbu}]}]]

  if {![dict exists $openroad [$net getName]]} {
    lassign [openroad_ratios $net $report] ratios text
    dict set openroad [$net getName] $ratios
    puts -nonewline $combined $text
  }
  set ratios [dict get $openroad [$net getName]]
  set own {}
  foreach pin $pins {
    if {[dict exists $ratios $pin]} {
      set own [dict get $ratios $pin]
      break
    }
  }
  if {$own eq "" || [lindex $own 0] eq ""} {
    puts "TRACE ERROR gate at $px $py: check_antennas reports no metal ratio for $pins"
    incr unmatched
    continue
  }
  lassign $own own_layer own_ratio own_limit

  puts [format "TRACE pin %.3f %.3f ratio %s: %s %.2f um from the gate%s, net %s, driver %s, diffusion joins at %s, wire (um) %s, openroad %.1f at %s of %g, %.1f under the deck" \
    $px $py $ratio [join $pins " "] [expr {$gap / $dbu}] $nearest_note [$net getName] [join $drivers ", "] \
    $joined $wire $own_ratio $own_layer $own_limit [expr {$ratio - $own_ratio}]]
}
close $combined
file delete $report
puts "TRACE $cell: [llength $points] gates on [dict size $nets_seen] nets, $unmatched gates without a net"
exit [expr {$missed + $unmatched > 0}]
