# CI gate on a placed partition: constraints that match nothing, unconstrained endpoints, illegal macros
# and unconnected supplies. Run: openroad -exit -no_init scripts/check_placed.tcl (CHECK_ODB, CHECK_SDC set).
# Exits 1 on any finding and 2 when the check itself cannot run.

proc fail_run {message} {
  puts "CHECK ERROR $message"
  exit 2
}

if {[catch {
  source flow/common/kit.tcl
  read_kit_libraries {slow} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
  read_db $::env(CHECK_ODB)
} message]} {
  fail_run "cannot load the design: $message"
}

set findings {}

# constraints: every object that the SDC names must exist
# OpenSTA only warns on a name that matches nothing, so the warnings of read_sdc are caught and counted.
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_report [sta::redirect_string_end]
if {$sdc_error} {
  lappend findings "constraint: $message"
}
foreach line [split $sdc_report "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    lappend findings "constraint: $line"
  }
}

# timing: every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
set count 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_report -> count]} {
  lappend findings "unconstrained endpoints: $count"
  foreach line [lrange [split [string trim $setup_report] "\n"] 0 10] {
    lappend findings "  $line"
  }
}

# macros: placed, inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend findings "macro: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend findings "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend findings "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend findings "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: every power and ground pin of every instance on a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend findings "unconnected supply pins: $open_supplies in all"
}

foreach finding $findings {
  puts "CHECK FAIL $finding"
}
puts "CHECK [llength $macros] macros, $count unconstrained endpoints, $open_supplies open supply pins, [llength $findings] findings"
if {[llength $findings] > 0} {
  exit 1
}
puts "CHECK PASS"
