# Timing repair on the routed database, with extracted parasitics at both corners

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_latency.tcl
load_design 5_route.odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Parasitics of the routed wires, one rule set for both corners
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Port budgets from the register nearest the mean arrival at the slow corner, as sign-off, which
# loads one corner at a time, reads setup. With both corners loaded the SDC alone would take the
# register nearest the mean at both, and the tuple inputs read up to 15 ps better than at sign-off.
set ::port_reference {}
foreach clock {clk axi_clk} {
  dict set ::port_reference $clock [register_nearest_mean $clock slow]
}
utl::info FLW 964 "Port budgets from $::port_reference."
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair aims a little above 0, since sign-off extracts the wires again
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)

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

# Useful skew at the registers behind the ports in ECO_SKEW_PORTS
# Those input wires run up to 500 um, and the tree clocks some of their registers ahead of its
# mean. Those that arrive more than ECO_SKEW_EARLY ps early and whose setup slack is under
# ECO_SKEW_SLACK get a buffer of their own on their leaf net, which still leaves them near the mean
# for the port budgets. Each one skewed costs hold buffers on its input, since the ports' minimum
# delay is 0, so registers with slack to spare keep their clock.
if { [info exists ::env(ECO_SKEW_PORTS)] } {
  source $::env(FLOW_DIR)/clock_latency.tcl
  set mean [mean_register_latency clk slow]
  set port_registers {}
  foreach path [find_timing_paths -path_delay max -from [get_ports $::env(ECO_SKEW_PORTS)] \
      -slack_max $::env(ECO_SKEW_SLACK) -group_path_count 100000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if { $iterm != "NULL" && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      dict set port_registers [[$iterm getInst] getName] 1
    }
  }
  set leaves {}
  dict for {name unused} $port_registers {
    set clock_pin [[$block findInst $name] findITerm CLK]
    if { $clock_pin != "NULL" && [$clock_pin getNet] != "NULL" } {
      dict set leaves [[$clock_pin getNet] getName] 1
    }
  }
  set skewed 0
  dict for {leaf unused} $leaves {
    set loads {}
    foreach iterm [[$block findNet $leaf] getITerms] {
      set name [[$iterm getInst] getName]
      if { ![$iterm isInputSignal] || ![dict exists $port_registers $name] } {
        continue
      }
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
      if { [regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] && \
           ($early + $late) / 2 < $mean - $::env(ECO_SKEW_EARLY) } {
        lappend loads $pin
      }
    }
    if { $loads != {} } {
      insert_buffer -buffer_cell $::env(ECO_SKEW_BUFFER) -load_pins $loads \
        -buffer_name ${leaf}_skew_buffer -net_name ${leaf}_skew
      incr skewed [llength $loads]
    }
  }
  utl::info FLW 962 "$skewed registers behind $::env(ECO_SKEW_PORTS) clocked later, mean latency\
    [format %.1f $mean] ps."
}

# Slew and load limits with the routed wires, then timing
repair_design_helper
repair_timing_helper

# Port buffers
# Repair can leave an input port driving a gate beside its buffer, and every port needs a buffer
# of its own ahead of any logic.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net isSpecial] || [$bterm getIoType] != "INPUT" || [$bterm getName] in $clock_ports } {
    continue
  }
  set loads {}
  set logic 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
        set logic 1
      }
    }
  }
  if { $logic } {
    set name [string map {[ _ ] _} [$bterm getName]]
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins $loads \
      -location [list [expr { [$box xMin] / double([$block getDbUnitsPerMicron]) }] \
        [expr { [$box yMin] / double([$block getDbUnitsPerMicron]) }]] \
      -buffer_name ${name}_port_buffer -net_name ${name}_port
    incr port_buffers
  }
}
utl::info FLW 963 "$port_buffers input ports given a buffer again."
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
