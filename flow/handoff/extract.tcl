# Parasitics of a routed level at one corner, extracted in a session of its own
# The kit's rules hold one process corner. As in sign-off, the corner's RC is that extraction with the
# capacitance unit scaled: max RC at slow (1.12 pF), min RC at fast (0.88 pF).
source [file dirname [info script]]/parasitics.tcl
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]

read_db $::env(HANDOFF_ODB)
puts "cut resistances: [set_lef_cut_resistances $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef.raw
write_scaled_spef $spef.raw $spef $scale
file delete $spef.raw
puts "SPEF $corner: $spef, C_UNIT $scale PF"
