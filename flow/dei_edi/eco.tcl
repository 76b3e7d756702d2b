# dei_edi ECO on the routed database: drivers over their capacitance or slew limit

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
# Two rounds, each from the last one's database and its own extraction: EDI_ECO_IN and EDI_ECO_OUT
set eco_in $::env(EDI_ECO_IN)
set eco_out $::env(EDI_ECO_OUT)
read_db $::env(EDI_BUILD)/$eco_in.odb
source $kit_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/dei_edi.sdc
set reports $::env(EDI_BUILD)/reports
set block [ord::get_db_block]

# Capacitance is read as sign-off reads it: its extraction rules, scaled by 1.12 at the slow corner. On the
# flow's own extraction, revision B's first runs left a pb_line register output at 319.8 and 310.9 fF
# after listing every driver within 15% and then 23% of its limit. Every driver within 5% of the 300 fF
# limit is now listed. A scan flop among them gets the _2 size, whose output takes 600 fF, and a port
# buffer of size 1 the next size up.
read_spef -corner slow $::env(EDI_BUILD)/$eco_in.spef
read_spef -corner fast $::env(EDI_BUILD)/${eco_in}_fast.spef
set_max_capacitance 0.285 [current_design]
with_output_to_variable capacitance_report {report_check_types -max_capacitance -violators}
puts $capacitance_report

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
set stronger {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_buf_1 sg13g2_buf_2}
foreach line [split $capacitance_report "\n"] {
  if {![regexp {^(\S+)/[QX]\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    error "ECO: no single cell $name"
  }
  set inst [sta::sta_to_db_inst $cells]
  set size [[$inst getMaster] getName]
  if {[dict exists $stronger $size]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $size]]
    puts "ECO: $name resized from $size to [dict get $stronger $size]"
  }
}

# Slew within 75% of its limits and capacitance within 70%, for 80% on sign-off's extraction after the new
# routes: on revision C's first build a buffer that the second round added at 75% of its capacitance
# limit reached 81.6% once routed. Hold keeps 0.08 ns in hand at both corners and in scan shift, since
# the kit's Liberty revision 0.1.4 reads the line-store SRAMs' data inputs about 35 ps worse than the
# flow's copy.
repair_design -slew_margin 25 -cap_margin 30

# SRAM outputs
# The resizer can't size a macro, and left a line-store data output at 79.7% of its 64 fF limit on
# revision C's first build. Each SRAM output above 75% of its capacitance limit gets a buffer beside its pin.
sta::redirect_string_begin
report_check_types -max_capacitance -max_count 5000 -scenes slow
set report [sta::redirect_string_end]
set sram_buffers 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)} $line -> pin_name limit load]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$limit <= 0 || $load <= 0.75 * $limit || [llength $pin] != 1 || [get_property $pin direction] ne "output"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name sram_out_${eco_out}_[incr sram_buffers]
}
puts "SRAM output buffers: $sram_buffers"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.08
set_case_analysis 0 [get_ports scan_en]

# Only the resized and added cells may move. Legalising moved their neighbours too, whose rerouted nets then grew.
# Nets that a resized cell joins are routed again all the same, and one pb_line output went from under
# 255 fF to 308.4 fF that way in revision B's first runs, so a second round reads the first one's
# extraction.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $places [$inst getName]] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, moved or resized lose their wires, so that the router lays them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route -or_seed 1 -verbose 1 -output_drc $reports/${eco_out}_drc.rpt -drc_report_iter_step 5

# The rerouted nets can break the antenna rule again (two did in revision B's first run, at 242 and 264).
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -or_seed 1 -verbose 1 -output_drc $reports/${eco_out}_drc.rpt -drc_report_iter_step 5
}
check_antennas -report_file $reports/${eco_out}_antennas.rpt

write_db $::env(EDI_BUILD)/$eco_out.odb
