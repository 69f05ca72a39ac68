# Placed database, DEF and timing at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

# Read back, the placement repair's wires estimate heavier than in the repair's own session, and
# setup can miss. A second round then mends the failing paths on this reading, and the tree stage
# starts from its result.
set read_back_wns [sta::worst_slack -max]
if { $read_back_wns < 0 } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  source $::env(PLACE_REPAIR_TCL)
  detailed_placement
  estimate_parasitics -placement
}

# Legal placement and supplies in one piece, or the level stops here
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

# The level's constraints carry the clock uncertainty and the derates for on-chip variation. The
# flow reads them with scan_en free and timed; the functional mode holds scan_en low, as sign-off does.
if { [catch { exec git -C [file dirname $::env(FLOW_DIR)] rev-parse --short HEAD } commit] } {
  set commit "no commit"
}
sta::redirect_file_begin $::env(PLACE_REPORT)
puts "Placement timing of $::env(DESIGN_NAME), slow corner, checkout $commit"
if { $read_back_wns < 0 } {
  puts "Read back, setup missed by [format %.1f [expr { -$read_back_wns }]] ps: repaired again"
} else {
  puts "Read back, setup met: no second repair"
}
puts "\nFlow constraints (scan_en timed)"
report_wns -digits 1
report_tns -digits 1
sta::redirect_file_end

set ::env(SIGNOFF_MODE) func
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

sta::redirect_file_append_begin $::env(PLACE_REPORT)
puts "\nFunctional mode"
report_clock_properties
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
sta::redirect_file_end
