# dei_edi global route, antenna repair, timing on estimated parasitics

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_BUILD)/5_cts.odb
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer Metal4
set ::clock_tree_built 1
read_sdc constraints/dei_edi.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
unset_case_analysis [get_ports scan_en]

set reports $::env(EDI_BUILD)/reports
file mkdir $reports

source flow/dei_edi/clock_report.tcl

# boundary diodes
# The chip's wires to the partition's inputs are not seen here, and its abstract carries no antenna
# values, so each input gets a diode beside its pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getName] eq "clk"} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master diode_[string map {[ _ ] {}} [$bterm getName]]]
  [$diode findITerm A] connect [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
}

# line-store input diodes
# The antenna check takes the SRAM inputs' gate area from the LEF but not the metal inside the SRAM
# (ANTENNAMAXAREACAR), so it read the marked line-store inputs of revision A 10 to 62 below the kit's deck.
# Every input that a signal drives gets a diode just outside the halo, across from its pin. Tied inputs keep
# their tie there (place.tcl), and the clock's buffer stands across from its pin.
source flow/dei_edi/sram_pins.tcl
set halo 20.0
set sram_diodes 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set diode [odb::dbInst_create $block $diode_master \
      diode_[string map {/ _ [ _ ] {}} [$sram getName]]_[string map {[ _ ] {}} $pin]]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[beside_sram_pin $iterm $halo]
    $diode setPlacementStatus PLACED
    incr sram_diodes
  }
}
puts "line-store input diodes: $sram_diodes"
detailed_placement
global_connect

# routing resources
# The same layers and reductions as in global placement. Clock nets keep to Metal4 and Metal5, as the tree
# was estimated.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# A handful of edges at the corners of the west and south SRAMs stay one track over (9 at the first route,
# unchanged after 50 extra rounds). The detailed router clears them, so the route is kept after ten rounds.
global_route -congestion_report_file $reports/6_grt_congestion.rpt -verbose -allow_congestion \
  -congestion_iterations 10
estimate_parasitics -global_routing

# Port budgets follow the routed tree.
source constraints/dei_edi.sdc
unset_case_analysis [get_ports scan_en]
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

# Antennas are repaired after detailed routing, where the wires are known. Here, with the overflow left
# for the router, every incremental route of the repair ran its full rounds again.
check_antennas -report_file $reports/6_grt_antennas.rpt

set grt_db $::env(EDI_BUILD)/6_grt.odb
# supplies of the diodes
global_connect
write_guides $::env(EDI_BUILD)/6_grt.guide
write_db $grt_db

# reports (setup at the slow corner, hold at both)
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 3 > $reports/6_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/6_grt_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $reports/6_grt_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_grt_electrical.rpt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_register_arrivals
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns
report_design_area
