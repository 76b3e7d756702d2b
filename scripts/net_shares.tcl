# Slew and capacitance of every internal signal net as a share of its limit, at the slow corner on
# sign-off's extraction of a routed level; fails above SHARE_BOUND (0.8 by default) or when a report
# can't be read. SHARE_LEVEL is dei_edi or almere_dei (the chip or the late change, by CHIP_DIR).
set level $::env(SHARE_LEVEL)
set spef $::env(SHARE_SPEF)
set bound [expr {[info exists ::env(SHARE_BOUND)] ? $::env(SHARE_BOUND) : 0.8}]
if {![file exists $spef]} {
  puts "SHARE ERROR: no parasitics $spef"
  exit 1
}

if {[catch {
  if {$level eq "dei_edi"} {
    source flow/common/kit.tcl
    read_kit_libraries {slow} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
    read_db $::env(SHARE_ODB)
    set ::clock_tree_built 1
    read_sdc constraints/dei_edi.sdc
  } else {
    source flow/almere_dei/load.tcl
    chip_load 6_final constraints/almere_dei_func_scan.sdc constraints/almere_dei.sdc slow
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
  source flow/common/shares.tcl

  set over 0
  foreach check {max_slew max_capacitance} unit {ns pF} {
    set shares [limit_shares $check slow]
    set count 0
    foreach entry $shares {
      if {[lindex $entry 0] > $bound} {
        incr count
      }
    }
    puts [format "SHARE %s %s: %d nets, %d above %.0f%%" $level $check [llength $shares] $count [expr {100 * $bound}]]
    foreach entry [lrange $shares 0 9] {
      lassign $entry share name value limit net
      puts [format "SHARE %s %5.1f%%  %s at %s  %.4f of %.4f %s" $check [expr {100 * $share}] $net $name $value $limit $unit]
    }
    incr over $count
  }
} message]} {
  puts "SHARE ERROR: $message\n$::errorInfo"
  exit 1
}
if {$over} {
  puts "SHARE FAIL: $over nets above [expr {round(100 * $bound)}]% of a limit"
  exit 1
}
puts "SHARE PASS"
