# Clock arrival at the registers of one clock, midway between early and late

proc register_clock_arrivals { clock_name {scene ""} {pins_var ""} } {
  if { $pins_var != "" } {
    upvar 1 $pins_var pins
    set pins {}
  }
  set options {}
  if { $scene != "" } {
    set options [list -scene $scene]
  }
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    with_output_to_variable text { report_arrival {*}$options -digits 3 $pin }
    if { [regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      lappend arrivals [expr { ($early + $late) / 2 }]
      if { $pins_var != "" } {
        lappend pins [get_full_name $pin]
      }
    }
  }
  if { $arrivals == {} } {
    utl::error FLW 960 "No register of clock $clock_name has a rising clock arrival."
  }
  return $arrivals
}

proc mean_register_latency { clock_name {scene ""} } {
  set arrivals [register_clock_arrivals $clock_name $scene]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr { $total + $arrival }]
  }
  return [expr { $total / [llength $arrivals] }]
}

# The register clock pin whose arrival lies nearest the mean, by name among equals
proc register_nearest_mean { clock_name scene } {
  set arrivals [register_clock_arrivals $clock_name $scene pins]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set ranked {}
  foreach arrival $arrivals pin $pins {
    lappend ranked [list [expr { abs($arrival - $mean) }] $pin]
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}
