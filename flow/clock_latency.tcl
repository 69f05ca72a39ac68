# Clock arrival at the registers of one clock, midway between early and late

proc register_clock_arrivals { clock_name {scene ""} } {
  set options {}
  if { $scene != "" } {
    set options [list -scene $scene]
  }
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    with_output_to_variable text { report_arrival {*}$options -digits 3 $pin }
    if { [regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      lappend arrivals [expr { ($early + $late) / 2 }]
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
