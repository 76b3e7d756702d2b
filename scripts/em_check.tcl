# Supply currents of one level for the electromigration check, which scripts/em_check.py judges.
# Exits 2 when it cannot run.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# lower-left and upper-right of a master box in the block's coordinates
proc world_box {transform box} {
  set a [odb::new_Point [$box xMin] [$box yMin]]
  set b [odb::new_Point [$box xMax] [$box yMax]]
  $transform apply $a
  $transform apply $b
  return [list [expr {min([$a getX], [$b getX])}] [expr {min([$a getY], [$b getY])}] \
    [expr {max([$a getX], [$b getX])}] [expr {max([$a getY], [$b getY])}]]
}

# an instance pin's shapes as {layer x0 y0 x1 y1}, kept per master pin and orientation
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set mterm [$iterm getMTerm]
  lassign [$inst getOrigin] x y
  set key "[[$inst getMaster] getName]/[$mterm getName]/[$inst getOrient]"
  if {![info exists ::pin_cache($key)]} {
    set shapes {}
    set transform [$inst getTransform]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        lassign [world_box $transform $box] x0 y0 x1 y1
        lappend shapes [list [[$box getTechLayer] getName] \
          [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]]
      }
    }
    set ::pin_cache($key) $shapes
  }
  set shapes {}
  foreach shape $::pin_cache($key) {
    lassign $shape layer x0 y0 x1 y1
    lappend shapes [list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
  }
  return $shapes
}

# a box as {layer x0 y0 x1 y1}
proc box_fields {box} {
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc elapsed {step start} {
  puts [format "EM time %s %d s" $step [expr {[clock seconds] - $start}]]
}

if {[catch {

# inputs, before the long steps
foreach name {EM_ODB EM_ACTIVITY} {
  input_file [setting $name]
}
foreach view {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  input_file [setting EM_PARASITICS]/$view.spef
}

set level [setting EM_LEVEL]
set out [setting EM_OUT]
set nets [setting EM_NETS]
file mkdir $out
set started [clock seconds]

# corners: Liberty suffixes, supply and temperature
# The SRAMs' fast view is the kit's -55 C one, as in the flow's own timing.
set kit_lib [setting FLOW_HOME]/platforms/ihp-sg13g2/lib
set io_lib [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib [setting EM_SRAM_LIBS]
set corners {
  slow {cells slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C volts 1.08 celsius 125}
  typ {cells typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C volts 1.20 celsius 25}
  fast {cells fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C volts 1.32 celsius -40}
}

read_db [input_file [setting EM_ODB]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# macro views by master
set partition [expr {[info exists ::env(EM_PARTITION)] ? $::env(EM_PARTITION) : ""}]
set macros {}
set pads {}
set partitions {}
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $partition} {
      lappend partitions $inst
      continue
    }
    incr srams
    if {[lsearch -exact $macros [$master getName]] < 0} {
      lappend macros [$master getName]
    }
  } elseif {[$master isPad]} {
    lappend pads $inst
  }
}

define_corners {*}[dict keys $corners]
dict for {corner view} $corners {
  read_liberty -corner $corner [input_file $kit_lib/sg13g2_stdcell_[dict get $view cells].lib]
  if {[llength $pads] > 0} {
    read_liberty -corner $corner [input_file $io_lib/sg13g2_io_[dict get $view io].lib]
  }
  foreach macro $macros {
    read_liberty -corner $corner [input_file $sram_lib/${macro}_[dict get $view sram].lib]
  }
  if {[llength $partitions] > 0} {
    read_liberty -corner $corner [input_file [setting EM_PARTITION_LIBS]/${partition}_$corner.lib]
  }
  read_spef -corner $corner [input_file [setting EM_PARASITICS]/[dict get $view cells].spef]
}
foreach sdc [setting EM_SDC] {
  source [input_file $sdc]
}

# The SDC gives the loads, drivers and input slews. Its clocks go: with a clock defined, the timer takes the
# clock's period for every pin of its network, gated branches too, over the workload's own toggle rates.
foreach clock [all_clocks] {
  delete_clock $clock
}

# every instance that has signal pins needs a timing view
foreach inst [$block getInsts] {
  if {[string match COVER* [[$inst getMaster] getType]]} continue
  set sta_inst [sta::find_instance [$inst getName]]
  if {[$sta_inst liberty_cell] ne "NULL"} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      error "[$inst getName] ([[$inst getMaster] getName]) has signal pins and no Liberty view"
    }
  }
}
elapsed views $started

# workload activity
# Pins fed only from a macro's outputs keep no activity, although the workload gives them one: the timer's
# activity walk starts at ports and registers and does not cross a macro's clock-to-output arcs. They are
# counted as unannotated, and their cells' power is short by that much.
namespace eval ::so {}
source [input_file [setting EM_ACTIVITY]]
set pins 0
set unannotated 0
set left [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
      puts $left [get_full_name $pin]
    }
  }
}
close $left
if {$pins == 0} {
  error "no instance pins found"
}
set unannotated_pct [expr {100.0 * $unannotated / $pins}]
puts [format "EM activity %d of %d pins unannotated (%.2f%%, limit 5%%)" $unannotated $pins $unannotated_pct]
if {$unannotated_pct > 5.0} {
  error [format "%.2f%% of pins have no workload activity" $unannotated_pct]
}

# power and supply current at each corner
# The pads are left out: most of their power is the output drivers' swing of the board load from IOVDD,
# and the timer gives no split by supply pin.
set table [open $out/power.tsv w]
puts $table [join {corner volts celsius cells_w srams_w partition_liberty_w partition_added_w pads_w core_w \
  current_a} "\t"]
set worst ""
set worst_current 0.0
dict for {corner view} $corners {
  set scene [sta::find_scene $corner]
  set groups [sta::design_power $scene]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  set partition_w 0.0
  foreach inst $partitions {
    set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    set partition_w [expr {$partition_w + $watts}]
  }
  set added 0.0
  if {[llength $partitions] > 0 && $partition_w <= 0.0} {
    set measured [open [input_file [setting EM_PARTITION_POWER]]]
    foreach line [lrange [split [read $measured] "\n"] 1 end] {
      set fields [split $line "\t"]
      if {[lindex $fields 0] eq $corner} {
        set added [expr {[lindex $fields 8] * [llength $partitions]}]
      }
    }
    close $measured
    if {$added <= 0.0} {
      error "no measured $partition power at $corner in $::env(EM_PARTITION_POWER)"
    }
  }
  set sram_w [expr {$macro - $partition_w}]
  if {$srams > 0 && $sram_w <= 0.0} {
    error "the SRAMs' Liberty views carry no power at $corner"
  }
  set cells [expr {$total - $macro - $pad}]
  set core [expr {$cells + $sram_w + $partition_w + $added}]
  set current [expr {$core / [dict get $view volts]}]
  dict set view core $core
  dict set view partition_added $added
  dict set corners $corner $view
  puts $table [join [list $corner [dict get $view volts] [dict get $view celsius] \
    $cells $sram_w $partition_w $added $pad $core $current] "\t"]
  puts [format "EM power %s %.2f V %d C: cells %.3f mW, %d SRAMs %.3f mW, partition %.3f mW (Liberty)\
    + %.3f mW (its own run), pads %.3f mW (left out), core %.3f mW, VDD current %.3f mA" \
    $corner [dict get $view volts] [dict get $view celsius] [expr {$cells * 1e3}] $srams [expr {$sram_w * 1e3}] \
    [expr {$partition_w * 1e3}] [expr {$added * 1e3}] [expr {$pad * 1e3}] [expr {$core * 1e3}] \
    [expr {$current * 1e3}]]
  if {$current > $worst_current} {
    set worst $corner
    set worst_current $current
  }
}
close $table
if {$worst eq ""} {
  error "no corner draws current"
}
if {[llength $partitions] > 0 && [dict get $corners $worst partition_added] > 0.0} {
  puts "EM partition $partition: its Liberty view carries no power, so its own run's power at $worst is put on\
    each instance"
}
puts [format "EM corner %s draws the most: %.3f mA" $worst [expr {$worst_current * 1e3}]]
elapsed power $started

# instance power at that corner
set volts [dict get $corners $worst volts]
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -corner $worst \
    -power [expr {[dict get $corners $worst partition_added] / [llength $partitions]}]
}
foreach inst $pads {
  if {[[sta::find_instance [$inst getName]] liberty_cell] eq "NULL"} continue
  set_pdnsim_inst_power -inst [$inst getName] -corner $worst -power 0.0
}

# the kit's layer resistances
# The flow's databases carry its own estimates for routing (Metal1 ten times the kit's sheet resistance, the
# vias a tenth of theirs), so the grid takes the technology LEF's figures.
# Via definitions carry their own RESISTANCE and name layers inside, so only LAYER blocks count.
set tech_lef [input_file [setting EM_TECH_LEF]]
set lef [open $tech_lef]
set layer ""
foreach line [split [read $lef] "\n"] {
  set line [regsub {#.*} $line {}]
  if {[regexp -nocase {^(LAYER|VIA|VIARULE|SITE|MACRO)\s+(\S+)} $line -> kind name]} {
    set layer [expr {[string toupper $kind] eq "LAYER" ? $name : ""}]
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set kit_ohms $layer $ohms
  }
}
close $lef
set layers [open $out/layers.tsv w]
puts $layers "layer\ttype\tlevel\tkit_ohms\tdatabase_ohms\tmin_width_um"
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] ni {ROUTING CUT}} continue
  set name [$tech_layer getName]
  if {![dict exists $kit_ohms $name]} {
    error "no resistance for $name in $tech_lef"
  }
  puts $layers [join [list $name [$tech_layer getType] [$tech_layer getRoutingLevel] [dict get $kit_ohms $name] \
    [$tech_layer getResistance] [expr {[$tech_layer getWidth] / double($dbu)}]] "\t"]
  $tech_layer setResistance [dict get $kit_ohms $name]
}
close $layers

# supplies
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  set_pdnsim_net_voltage -net $name -corner $worst -voltage [expr {[$net getSigType] eq "POWER" ? $volts : 0.0}]
  if {[lsearch -exact $nets $name] >= 0} continue
  if {[llength [$net getSWires]] > 0} {
    error "supply net $name has a grid but is not among EM_NETS ($nets)"
  }
  puts "EM net $name left out: a pad ring supply with no grid of its own; the pads join it by abutment and\
    it feeds their output drivers, not the core"
}

set feed [setting EM_FEED]
if {$feed ni {pins pads}} {
  error "EM_FEED is $feed, not pins or pads"
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set shapes [open $out/$name.shapes.tsv w]
  puts $shapes "# dbu $dbu"

  # wires and vias
  set wires 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $shapes [join [list wire {*}[box_fields $box] [$box getWireShapeType]] "\t"]
        incr wires
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach part [$via getBoxes] {
        set part_layer [$part getTechLayer]
        if {[$part_layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$part_layer getName]
          set cut_size [list [expr {[$part xMax] - [$part xMin]}] [expr {[$part yMax] - [$part yMin]}]]
        } else {
          puts $shapes [join [list wire [$part_layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] VIA] "\t"]
        }
      }
      if {$cuts == 0} {
        error "via [$via getName] on $name has no cuts"
      }
      puts $shapes [join [list via $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts {*}$cut_size \
        [$via getName]] "\t"]
      incr wires
    }
  }
  if {$wires == 0} {
    error "net $name has no grid"
  }

  # supply pins: the solver takes cells' and macros' pin shapes as part of the grid
  foreach iterm [$net getITerms] {
    foreach shape [pin_shapes $iterm] {
      puts $shapes [join [list pin {*}$shape [[$iterm getInst] getName]] "\t"]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $shapes [join [list pin {*}[box_fields $box] [$bterm getName]] "\t"]
      }
    }
  }

  # feed points
  if {$feed eq "pads"} {
    # The solver feeds a net over its block pins, which sit on the bond pads. The core supply pads' own
    # pins on TopMetal2 take their place, so the path from the pads to the core ring is solved too.
    set pad_masters [setting EM_FEED_PADS]
    set top [$tech findLayer TopMetal2]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net em_feed]
    }
    set feeds 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $pad_masters [[$inst getMaster] getName]] < 0} continue
      foreach shape [pin_shapes $iterm] {
        if {[lindex $shape 0] ne "TopMetal2"} continue
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $top {*}[lrange $shape 1 end]
        $pin setPlacementStatus FIRM
        puts $shapes [join [list feed {*}$shape [$inst getName]] "\t"]
        incr feeds
      }
    }
  } else {
    set feeds 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $shapes [join [list feed {*}[box_fields $box] [$bterm getName]] "\t"]
          incr feeds
        }
      }
    }
  }
  close $shapes
  if {$feeds == 0} {
    error "no feed point on $name"
  }
  puts "EM feed $name: $feeds shapes ($feed)"

  set start [clock seconds]
  file delete $out/$name.em.csv
  analyze_power_grid -net $name -corner $worst -enable_em -em_outfile $out/$name.em.csv
  input_file $out/$name.em.csv

  # The netlist gives each resistor's value, and so the cuts that each via resistor stands for. Writing
  # stops at the first bond pad's sink, a cell with no node in the solver; the resistors are all written
  # before that, and em_check.py finds every one of the analysis' resistors in the file or fails.
  file delete $out/$name.sp
  if {[catch {write_pg_spice -net $name -corner $worst $out/$name.sp} message]} {
    puts "EM netlist $name: write_pg_spice stopped ($message)"
  }
  input_file $out/$name.sp
  elapsed "grid $name" $start
}

puts "EM level $level corner $worst volts $volts"
elapsed total $started

} message]} {
  puts "EM ERROR $message"
  exit 2
}
puts "EM GRID DONE"
