# Timing repair on the routed database, with extracted parasitics at both corners
# Global-route estimates of the top's clock nets spread the registers' latency by up to 160 ps,
# against about 60 ps once routed, so the top repairs here rather than at global route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb $::env(ECO_SDC)

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# Parasitics of the routed wires, one rule set for both corners
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells and net pins before the repair
set block [ord::get_db_block]
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set pins {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
repair_timing_helper
detailed_placement

# Nets whose pins changed or moved lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { ![dict exists $places $name] || [dict get $places $name] != $place } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && (![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] != [net_pins $net]) } {
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "[dict size $changed] nets to route again after the repair."
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
