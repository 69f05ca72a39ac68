# Overflow left by a level's global route: its database is read again, one standard cell is moved
# and put back inside an incremental session, and the router reports the overflow of the routes it
# loaded (GRT-1276) and of those it leaves (GRT-9010). OVERFLOW_ADJUSTMENT, for the bad-input run,
# routes the level again first with every layer's capacity cut by that share.

read_db $::env(OVERFLOW_ODB)
set block [ord::get_db_block]
if { [info exists ::env(OVERFLOW_ADJUSTMENT)] } {
  set_global_routing_layer_adjustment * $::env(OVERFLOW_ADJUSTMENT)
  global_route -allow_congestion -congestion_iterations 2
}
set cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$inst getPlacementStatus] == "PLACED" && [string match BUF* [$master getName]] } {
    set cell $inst
    break
  }
}
if { $cell == "" } {
  puts "OVERFLOW CHECK ERROR: no placed buffer to move"
  exit 1
}
global_route -start_incremental
lassign [$cell getLocation] x y
$cell setLocation [expr { $x + [[[$cell getMaster] getSite] getWidth] }] $y
$cell setLocation $x $y
global_route -end_incremental
puts "OVERFLOW CHECK DONE [$cell getName]"
