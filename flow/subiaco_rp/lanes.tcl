# Lane row: eight lanes west to east in lane order, plain channels between them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]

# Lanes by master, ordered by the index in their instance names
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rp_lane" } {
    if { ![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index] } {
      utl::error FLW 961 "No lane index in [$inst getName]."
    }
    lappend lanes [list $index $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if { [llength $lanes] != $::env(LANE_COUNT) } {
  utl::error FLW 962 "Found [llength $lanes] lanes, expected $::env(LANE_COUNT)."
}

lassign $::env(TOP_LANE_ORIGIN) x y
set master [[lindex $lanes 0 1] getMaster]
set lane_width [expr { [$master getWidth] / double($dbu) }]
set lane_height [expr { [$master getHeight] / double($dbu) }]
set channel $::env(TOP_CHANNEL)
foreach lane $lanes {
  place_macro -macro_name [[lindex $lane 1] getName] -location [list $x $y] -orientation R0
  set x [expr { $x + $lane_width + $channel }]
}

# No cell in a channel: the router and the lanes' halos have it to themselves
lassign $::env(TOP_LANE_ORIGIN) x y
for { set i 1 } { $i < [llength $lanes] } { incr i } {
  set west [expr { $x + $i * $lane_width + ($i - 1) * $channel }]
  create_blockage -region [list $west $y [expr { $west + $channel }] [expr { $y + $lane_height }]]
}

# Low cell density in the middle of the south band, where the tuple wires cross the die
set south_west [expr { $die_width * (1 - $::env(TOP_SOUTH_MIDDLE_SPAN)) / 2 }]
create_blockage -region [list $south_west 0 [expr { $die_width - $south_west }] $y] \
  -max_density $::env(TOP_SOUTH_MIDDLE_DENSITY)

# Low cell density in the north band just above the rows that the lanes' halo cuts, over the whole
# core width, and in the side margins beside the lanes' top corners, where the margins' logic meets
# the band's
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set core_east [expr { [$core xMax] / double($dbu) }]
set lane_row_east [expr { $x + [llength $lanes] * $lane_width + ([llength $lanes] - 1) * $channel }]
set lane_top [expr { $y + $lane_height }]
set band $::env(TOP_NORTH_PIN_BAND)
set band_south [expr { $lane_top + $::env(MACRO_ROWS_HALO_Y) }]
set density $::env(TOP_NORTH_PIN_DENSITY)
create_blockage -region [list $core_west $band_south $core_east [expr { $band_south + $band }]] -max_density $density
create_blockage -region [list $core_west [expr { $lane_top - $band }] [expr { $x - $::env(MACRO_ROWS_HALO_X) }] \
  $band_south] -max_density $density
create_blockage -region [list [expr { $lane_row_east + $::env(MACRO_ROWS_HALO_X) }] [expr { $lane_top - $band }] \
  $core_east $band_south] -max_density $density
