# Lane pins: tuples on the south edge, everything else on the north edge

source $::env(FLOW_DIR)/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { [[$block getDieArea] xMax] / double($dbu) }]
set middle [expr { $width / 2.0 }]

# Tuple in to the west, tuple out to the east, each in the order that the top's south edge uses
set tuple_in {}
foreach base {in_key in_rid in_valid in_ready} {
  lappend tuple_in {*}[bus_bits $base]
}
set tuple_out {}
foreach base {out_key out_rid out_part out_valid out_ready} {
  lappend tuple_out {*}[bus_bits $base]
}
place_edge_pins south M5 $tuple_in 1.0 [expr { $middle - 0.5 }]
place_edge_pins south M5 $tuple_out [expr { $middle + 0.5 }] [expr { $width - 1.0 }]

# North edge, west to east: remap writes over the remap tables, splitter writes, clock, reset and
# test, status, and counter reads over the counter banks
set north {}
foreach base {
  reb_map_write reb_map_addr reb_map_mask reb_map_data
  cfg_key_type cfg_pause cfg_split_write cfg_split_index cfg_split_data
  rst_n scan_en scan_in clk scan_out
  sts_init_done sts_paused_empty sts_count_drained sts_count_drained_sel
  sts_table_drained sts_table_drained_sel sts_out_fire sts_out_part sts_out_sel
  reb_table_sel reb_count_sel reb_cnt_read reb_cnt_clear reb_cnt_addr reb_cnt_data
} {
  lappend north {*}[bus_bits $base]
}
place_edge_pins north M5 $north 1.0 [expr { $width - 1.0 }]

check_all_pins_placed
