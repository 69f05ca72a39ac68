# Hand-off views of a routed level at the one corner that the session reads

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_latency.tcl

# Shift mode leaves scan_en free and cuts no setup from the scan ports, so the views carry their
# setup arcs. The timing model takes no period or port delay from the mode.
set ::env(SIGNOFF_MODE) shift
load_design 6_final.odb $::env(VIEW_SDC)

# The level's constraints against the built tree. SDC_DRIVERS=0 leaves the clock port's driving
# cell out, which the timing model would otherwise count into every arc.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

set name $::env(VIEW_NAME)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/${name}.spef
read_spef $::env(VIEW_DIR)/${name}.spef

# Timing model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name $::env(VIEW_DIR)/${name}.lib

# Register latency for the top's tree, wanted of the lane only (VIEW_LATENCY=0 at the top)
if { ![info exists ::env(VIEW_LATENCY)] || $::env(VIEW_LATENCY) } {
  set latency [mean_register_latency clk]
  set file [open $::env(VIEW_DIR)/${name}_latency.mk w]
  puts $file "# Mean clock latency of the lane's registers, written by flow/views.tcl"
  puts $file "export LANE_CLOCK_LATENCY_$::env(CORNER) = [format %.1f $latency]"
  close $file
}

if { $::env(VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
