# Corner parasitics as sign-off writes them

# The database keeps setRC.tcl's via estimates (2 ohm, a tenth of the LEF's), so the technology LEF's
# cut resistances are set back before extraction, as sign-off does.
proc set_lef_cut_resistances {lef} {
  set cuts {}
  set layer ""
  set cut 0
  set file [open $lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\S} $line]} {
      set layer [expr {[regexp {^LAYER\s+(\S+)} $line -> name] ? $name : ""}]
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $file

  set found {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    if {![dict exists $cuts [$layer getName]]} {
      error "$lef: no resistance for the cut layer [$layer getName]"
    }
    $layer setResistance [dict get $cuts [$layer getName]]
    dict set found [$layer getName] [dict get $cuts [$layer getName]]
  }
  return $found
}

# Corner scaling: the extraction's SPEF with its capacitance unit scaled
proc write_scaled_spef {raw spef scale} {
  set file [open $raw]
  set text [read $file]
  close $file
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1} {
    error "$raw: no '*C_UNIT 1 PF' line to scale"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
}
