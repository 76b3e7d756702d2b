# Chip extraction of a routed stage, in a session of its own: extraction changes the router's wires in
# the session's copy of the database. Writes STAGE.spef and its corner copies STAGE_slow.spef and
# STAGE_fast.spef.
source [file dirname [info script]]/spef_corners.tcl
read_db $::env(CHIP_DIR)/$::env(CHIP_STAGE).odb
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(CHIP_DIR)/$::env(CHIP_STAGE).spef
write_corner_spefs $::env(CHIP_DIR)/$::env(CHIP_STAGE).spef
