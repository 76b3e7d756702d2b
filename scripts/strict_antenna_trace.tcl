# Which instance and nets hold each gate that the stricter antenna deck marks, and whether those nets reach
# a pin of the level's database (the partition's edge, or a chip port). Reads the points of
# scripts/strict_antenna_points.py for one cell and that cell's routed database.
# Env: TRACE_ODB (database), TRACE_POINTS (points file), TRACE_CELL (cell name in the points file).
# For each point it prints the instance whose outline holds it (fill, decap and tap cells aside) and, for
# each of its input nets, the number of block pins on that net. A point that no instance holds, or a
# points file with no line for the cell, fails the run.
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
exit [expr {$missed > 0}]
