# Chip ECO, sixth round on the routed database: the static path from FIELD_LINES into v_q, against
# extracted parasitics
source [file dirname [info script]]/load.tcl
eco_session 6_7_eco
set block [ord::get_db_block]

eco_start

# FIELD_LINES into v_q
# u_vout_format/_1231_, a nand2_2 south of the partition, drives v_q's logic north of it through 0.41 pF,
# 1.4 ns at slow, and the path missed its 11.4 ns bound by 1.03 ns. A buf_16 beside it drives the wire.
# No other repair runs in this round: the hold repair of the round before had added delay on this path.
set driver [$block findInst u_vout_format/_1231_]
lassign [iterm_xy [$driver findITerm Y]] x y
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [get_pins u_vout_format/_1231_/Y]] \
  -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_v_q_drive
detailed_placement
eco_finish 6_8_1_eco 0
