# Flat utilisation over both levels: standard cells (no fill, decap or tap) of the chip and the partition, plus
# the nine SRAMs, over the chip's core. Run: openroad -exit -no_init scripts/utilisation.tcl with CHIP_ODB
# and EDI_ODB set. Exits 1 above the target and 2 when it cannot run.

set target_pct 48.0

proc level_areas {odb} {
  set db [odb::dbDatabase_create]
  if {![file exists $odb] || [catch {odb::read_db $db $odb} message]} {
    puts "UTILISATION ERROR cannot read $odb"
    exit 2
  }
  set block [[$db getChip] getBlock]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set cells 0.0
  set srams 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match "RM_IHPSG13_*" $name]} {
      set srams [expr {$srams + $area}]
    } elseif {[$master isBlock] || [$master isPad] || [regexp {^(sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|bondpad)} $name]} {
      continue
    } elseif {[string match "sg13g2_fill_*" $name] || [string match "sg13g2_decap_*" $name] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  return [list $cells $srams $core_area $count]
}

lassign [level_areas $::env(EDI_ODB)] edi_cells edi_srams edi_core edi_count
lassign [level_areas $::env(CHIP_ODB)] chip_cells chip_srams chip_core chip_count
if {$edi_count == 0 || $chip_count == 0 || $edi_srams == 0 || $chip_srams == 0} {
  puts "UTILISATION ERROR a level has no cells or no SRAMs"
  exit 2
}

set used [expr {$edi_cells + $chip_cells + $edi_srams + $chip_srams}]
set pct [expr {100.0 * $used / $chip_core}]
puts [format "UTILISATION cells %.0f um2 (partition %.0f, chip %.0f), SRAMs %.0f um2, core %.0f um2: %.1f%% (target %.1f%%)" \
  [expr {$edi_cells + $chip_cells}] $edi_cells $chip_cells [expr {$edi_srams + $chip_srams}] $chip_core $pct $target_pct]
if {$pct > $target_pct} {
  puts "UTILISATION FAIL"
  exit 1
}
puts "UTILISATION PASS"
