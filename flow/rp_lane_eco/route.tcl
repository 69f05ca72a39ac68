# Release 1.3 layout change, second stage: detailed routing of the patch's nets, then fill in the
# patch's rows alone (every other row is full already)

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set arguments [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k \
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [info exists ::env($variable)] && $::env($variable) != "" } {
    lappend arguments $option $::env($variable)
  }
}
detailed_route {*}$arguments
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
utl::info FLW 980 "ECO: $antennas antenna violations after detailed routing."
orfs_write_db $::env(RESULTS_DIR)/eco_2_route.odb

# Fill: only the patch's rows have empty sites
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 981 "ECO: [expr { [llength [$block getInsts]] - $before }] fill and decap cells placed."
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
