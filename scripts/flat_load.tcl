# Flat session set-up in OpenSTA for one mode and corner: both levels' netlists linked hierarchically

proc fail {message} {
  puts "$::tag ERROR $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set flat_dir [env_or FLAT_DIR build/flat_timing]
set estimates {}

# Liberty
# Each corner names the endings of the standard cell, pad and SRAM views. The SRAMs have no -40C view,
# so their fast corner is the -55C one.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $corner_views $corner] cell_view pad_view memory_view

set netlists [list $::env(FLAT_EDI_NETLIST) $::env(FLAT_CHIP_NETLIST)]
set memories {}
foreach netlist $netlists {
  if {![file readable $netlist]} {
    fail "no netlist $netlist"
  }
  set channel [open $netlist]
  lappend memories {*}[regexp -all -inline {\mRM_IHPSG13_\w+} [read $channel]]
  close $channel
}

# Standard cells come from the flow's platform, the views both levels were built and signed off with.
# The kit's own copy is a later revision whose pin capacitance ranges load late paths more and early
# ones less, which cost 0.13 ns of setup slack on one chip path against the chip's sign-off.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
# FLAT_CELLS=kit reads the kit's revision instead, to see what the margins rest on.
set cells $platform
if {[info exists ::env(FLAT_CELLS)] && $::env(FLAT_CELLS) ne "platform"} {
  if {$::env(FLAT_CELLS) ne "kit"} {
    fail "FLAT_CELLS is platform or kit, not $::env(FLAT_CELLS)"
  }
  set cells $kit/sg13g2_stdcell/lib
}
set libraries [list $cells/sg13g2_stdcell_$cell_view.lib $kit/sg13g2_io/lib/sg13g2_io_$pad_view.lib]
foreach memory [lsort -unique $memories] {
  lappend libraries $kit/sg13g2_sram/lib/${memory}_$memory_view.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "no Liberty $library"
  }
  read_liberty $library
}

# Netlists
foreach netlist $netlists {
  read_verilog $netlist
}
link_design almere_dei

if {![get_property [get_cells u_edi] is_hierarchical]} {
  fail "u_edi is not linked to the partition netlist"
}

# Pad ring fillers, corners and bond pads have no Liberty and stay black boxes. Any other cell without
# a view would cut paths silently.
set unknown {}
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[regexp {^(bondpad_|sg13g2_Filler|sg13g2_Corner$)} $master]} {
    incr physical
  } else {
    lappend unknown "[get_full_name $cell] ($master)"
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells have no Liberty view, for example [lrange $unknown 0 4]"
}
puts "$tag linked [llength [get_cells -hierarchical *]] cells, $physical pad ring cells without timing"

# Constraints
set mode_sdc {
  func {constraints/almere_dei.sdc constraints/almere_dei_func_scan.sdc}
  shift {constraints/almere_dei_shift.sdc constraints/almere_dei_shift_scan_en.sdc}
}
if {![dict exists $mode_sdc $mode]} {
  fail "unknown mode $mode"
}
sta::redirect_string_begin
foreach sdc [dict get $mode_sdc $mode] {
  if {[catch {read_sdc $sdc} message]} {
    puts [sta::redirect_string_end]
    fail "$sdc: $message"
  }
}
set sdc_messages [sta::redirect_string_end]

# The functional scan constraints end the links into the partition on its scan_in pins, which are
# hierarchical here and no endpoints, so the same bound is set through them.
set warnings {}
foreach line [split $sdc_messages "\n"] {
  if {$line eq ""} {
    continue
  }
  puts $line
  if {!($mode eq "func" && [regexp {'u_edi/scan_in\[\d+\]' is not a valid endpoint\.$} $line])} {
    lappend warnings $line
  }
}
if {[llength $warnings]} {
  fail "[llength $warnings] messages while reading the constraints"
}
if {$mode eq "func"} {
  set_max_delay 11.4 -ignore_clock_latency -through [get_pins u_edi/scan_in*]
  set_false_path -hold -through [get_pins u_edi/scan_in*]
}

# Parasitics
# They are read after the constraints, because a set_load that follows them is timed wrongly. OpenSTA
# keeps a net's parasitics apart on each side of a hierarchical pin, so the two SPEF files are joined
# into one before reading.
set corner_name [string toupper $corner]
set edi_spef [env_or EDI_SPEF_$corner_name ""]
set chip_spef [env_or CHIP_SPEF_$corner_name ""]
if {$edi_spef eq "" && $chip_spef eq ""} {
  lappend estimates "no SPEF, wires not counted"
} elseif {$edi_spef eq "" || $chip_spef eq ""} {
  fail "SPEF given for one level only (partition '$edi_spef', chip '$chip_spef')"
} else {
  foreach spef [list $edi_spef $chip_spef] {
    if {![file readable $spef]} {
      fail "no SPEF $spef"
    }
  }
  file mkdir $flat_dir
  set merged $flat_dir/${mode}_$corner.spef
  if {[catch {exec python3 [file dirname [info script]]/spef_merge.py $chip_spef $edi_spef u_edi $merged} message]} {
    fail "SPEF merge: $message"
  }
  foreach line [split $message "\n"] {
    puts "$tag $line"
  }
  read_spef $merged
  file delete $merged

  # every loaded net must be annotated, apart from the top ports' nets into their pads
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  set partial {}
  foreach line [split $annotation "\n"] {
    if {[string match "Found * partially unannotated*" $line]} {
      set section partial
    } elseif {[string match "Found * unannotated*" $line]} {
      set section missing
    } elseif {[regexp {^ (\S+)$} $line -> driver] && [string first / $driver] >= 0} {
      set net [get_nets -quiet -of_objects [get_pins $driver]]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend $section $driver
      }
    }
  }
  if {[llength $missing] || [llength $partial]} {
    fail "[llength $missing] loaded nets without parasitics and [llength $partial] only partly annotated,\
      for example [lrange [concat $missing $partial] 0 4]"
  }
}

# Clocks
set clocks [env_or FLAT_CLOCKS propagated]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocks eq "ideal"} {
  lappend estimates "ideal clocks"
} else {
  fail "FLAT_CLOCKS is '$clocks', not propagated or ideal"
}
