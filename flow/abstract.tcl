# Abstract of the placed lane for the top: LEF and slow-corner timing model

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

# The model must not carry the source latency or the driving cell of the clock port
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rp_lane_slow $::env(ABSTRACT_LIB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
