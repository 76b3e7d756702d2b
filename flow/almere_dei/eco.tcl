# Chip ECO stage on the routed database, one round a session: it finds its work in its own timing,
# slew and capacitance reports, timed on the flow's extraction of its input (CHIP_SPEF_SLOW and
# CHIP_SPEF_FAST), and names no synthesized cell. CHIP_ECO_IN and CHIP_ECO_OUT name the stages,
# CHIP_VOUT_SLACK the video outputs' early slack at the fast corner alone (vout_window.tcl).
source [file dirname [info script]]/load.tcl
set stage_in $::env(CHIP_ECO_IN)
set stage_out $::env(CHIP_ECO_OUT)
eco_session $stage_in
set db [ord::get_db]
set block [ord::get_db_block]
set reports $chip_dir/reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage_out}_electrical_before.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {fanout capacitance slew} -digits 3 \
  > $reports/${stage_out}_setup_before.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -digits 3 > $reports/${stage_out}_hold_before.rpt

eco_start

# Stale diodes
# A diode of an earlier antenna repair whose net was routed again elsewhere can be left far from every
# gate it served, and loads the net for nothing (on one rebuild the scan enable's pad net kept 127 of
# them, up to 2 mm from its loads). A diode more than 30 um from every gate of its net goes, and its net
# is routed again. The diodes at the partition's inputs stand just outside its 30 um halo (grt.tcl), so
# a partition pin counts as a gate within 60 um. Antennas are then mended in a session of their own (antenna_diodes.tcl), since the
# resizer's repair_antennas crashed on diodes destroyed in its session.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    continue
  }
  set diode [$inst findITerm A]
  set net [$diode getNet]
  set nearest {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master getName] ne "sg13g2_antennanp"} {
        set gap [distance [iterm_xy $iterm] [iterm_xy $diode]]
        if {[$master isBlock]} {
          set gap [expr {$gap - 30000}]
        }
        if {$nearest eq {} || $gap < $nearest} {
          set nearest $gap
        }
      }
    }
  }
  if {$nearest eq {} || $nearest > 30000} {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "stale antenna diodes taken out: $removed"

# Slew and capacitance on the extracted wires, held within 75% of the limits for the new routes of changed
# nets and sign-off's own extraction
repair_design -slew_margin 25 -cap_margin 25

# Macro outputs over their capacitance limit
buffer_macro_outputs ${stage_out}_macro_out

# Long wires on tight paths
# A logic gate or small buffer whose net spans more than 600 um, on a path with less than 0.5 ns of setup
# slack at the slow corner, gets a buf_8 beside it that takes the whole wire. Placement gives such a
# driver only one size up (strengthen_long_wires), and the setup repair weighs the wire on estimates
# only. On revision C's first chip with the history mend, u_vout_format's nand2_2 drove 1.9 mm to the
# cell ahead of v_q (276 fF, 1.35 ns of slew) on the FIELD_LINES crossing into vin_clk, a path that also
# carries ten delay cells of scan capture's hold repair; sign-off read it 0.048 ns short of its 11.4 ns.
# Under 0.5 ns a path cannot give both the 0.3 ns of setup that the hold repair keeps and the up to
# 0.17 ns that a round's reroute has cost. A path with more keeps its wire, since each buf_8 takes
# 23.6 um2 of the fixed die.
proc long_wire_repeaters {length_um slack_ns prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM" ||
        [regexp {^sg13g2_buf_(4|8|16)$} [$master getName]]} {
      continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isClocked]} {
        set clocked 1
      }
    }
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    if {$clocked || $span <= $length_um} {
      continue
    }
    # a database name keeps the escapes of synthesis's names; one written without them needs them here
    set pin_name [$inst getName]/[[$driver getMTerm] getName]
    set driver_pin [get_pins -quiet $pin_name]
    if {[llength $driver_pin] != 1} {
      set driver_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {[llength $driver_pin] != 1} {
      error "long wire [$net getName]: no timing pin for its driver [$inst getName]"
    }
    set slack [get_property $driver_pin slack_max]
    if {![string is double -strict $slack] || $slack >= $slack_ns} {
      continue
    }
    lappend wires $driver_pin $driver [$net getName] [$master getName] $span $slack
  }
  set added 0
  foreach {driver_pin driver name master span slack} $wires {
    lassign [iterm_xy $driver] x y
    set loads [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"]
    incr added
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    puts [format "long wire %s: %.0f um from %s, setup slack %.3f ns" $name $span $master $slack]
  }
  puts "long-wire repeaters: $added"
}
long_wire_repeaters 600 0.5 ${stage_out}_long_wire

# Setup, then hold, in both modes at both corners, the fast one on both Liberty revisions. Flat timing
# reads a few paths at the partition's edge some picoseconds worse than the chip alone, so setup keeps
# 0.1 ns in hand. Hold keeps 0.08 ns: on revision C's first build, flat timing on the kit's Liberty read
# a scan shift path from the core tree into the video tree 0.04 ns worse than the chip alone did.
# The hold repair leaves at least 0.3 ns of setup on the paths that it delays. Scan capture clocks the
# video flops about 1 ns after the register file, so the static FIELD_LINES crossing into them needs
# hold. On revision C's first build with the history mend, the first round's hold repair put four delay
# cells on that crossing's longest path, beside six of the repair after the tree, and took it from
# +1.832 to -0.419 ns on its estimate; on a rebuild with the long-wire buffers the third round's took it
# from +0.745 to +0.15 ns on the final extraction. A round's reroute has cost that path up to 0.17 ns.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.08 -setup_margin 0.3
hold_delay_cells ${stage_out}_hold

# The video outputs' early end at the fast corner
vout_delay_cells $::env(CHIP_VOUT_SLACK) 0.08 0.06 ${stage_out}_vout_delay

detailed_placement
eco_finish ${stage_out} 0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage_out}_electrical.rpt
