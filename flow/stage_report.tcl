# Timing, clock tree and area of one stage after placement, at the one corner that the session reads

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_latency.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

# The level's own constraints against the built tree, as sign-off reads them
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# Estimates before routing, with the wire values that every stage loads
if { $::env(STAGE_PARASITICS) == "extraction" } {
  set spef $::env(RESULTS_DIR)/$::env(STAGE_NAME)_$::env(CORNER).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -$::env(STAGE_PARASITICS)
}

if { [catch { exec git -C [file dirname $::env(FLOW_DIR)] rev-parse --short HEAD } commit] } {
  set commit "no commit"
}
sta::redirect_file_begin $::env(STAGE_REPORT)
puts "$::env(STAGE_NAME) of $::env(DESIGN_NAME), corner $::env(CORNER), parasitics by\
  $::env(STAGE_PARASITICS), checkout $commit"

puts "\nSetup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "\nHold"
report_worst_slack -min -digits 1
report_tns -min -digits 1

puts "\nClock tree"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Register latencies, midway between early and late, without the clock gates and SRAMs
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set latencies [register_clock_arrivals $name]
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  puts "$name registers [llength $latencies], latency min [format %.1f $earliest] mean\
    [format %.1f [mean_register_latency $name]] max [format %.1f $latest],\
    spread [format %.1f [expr { $latest - $earliest }]]"
}

# Macro clock pins
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { ![sta::is_clock $pin] } {
      continue
    }
    with_output_to_variable text { report_arrival -digits 1 $pin }
    if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      puts "macro clock [get_full_name $pin] early $early late $late"
    } else {
      puts "macro clock [get_full_name $pin] has no rising clock arrival"
    }
  }
}

puts "\nLimits"
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\nWorst endpoints"
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

puts "\nArea"
report_design_area
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  regexp {^([A-Za-z]+)} $master -> family
  dict incr counts $family
}
set hold_buffers [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^hold[0-9]}]]
puts "instances [llength [$block getInsts]], hold buffers $hold_buffers"
puts "by family [lsort -stride 2 -index 0 $counts]"
sta::redirect_file_end
