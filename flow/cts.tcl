# After the clock tree: SRAM clocks, constraints against the tree, repair at both corners

source $::env(FLOW_DIR)/clock_latency.tcl
set block [ord::get_db_block]

# Free-running nets of the tree, from each clock port down to the clock gates and registers
set tree_nets {}
set queue {}
foreach net_name [lsort -unique [lmap pin $::macro_clock_pins { lindex $pin 2 }]] {
  lappend queue [list [$block findNet $net_name] 0]
}
while { $queue != {} } {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  lappend tree_nets [list $net $inverted]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend queue [list $output [expr { [regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted }]]
      }
    }
  }
}

# Port budgets against the built tree, which also gives the registers' mean latency below
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# SRAM clock pins
# Each SRAM gets a buffer of its own on a tree net chosen so that its clock comes MACRO_CLOCK_LEAD
# ahead of the registers' mean at the slow corner. The read paths out of the SRAMs are the lane's
# longest, their inputs had slack to spare at placement, and the early clock pays for much of the
# 50 ps of hold that every SRAM input needs. The buffer stands beside the tap and drives the wire
# to the SRAM, so the tree carries neither that wire nor the SRAMs' pins.
proc slow_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2 }]
}

# Delay of a macro's clock feed before it is built: its buffer, then repeaters along the wire
proc feed_estimate { distance } {
  return [expr { 30 + 0.6 * $distance }]
}

# The tap whose feed arrives latest without being late, with 0.2 ps counted for each um of feed;
# else the one whose feed arrives earliest. A late macro clock costs hold buffers on every input.
proc pick_tap { taps aim x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) }]
    set feed [expr { $arrival + [feed_estimate $distance] }]
    if { $feed > $aim + 5 } {
      set cost [expr { 1e6 + $feed }]
    } else {
      set cost [expr { $aim - $feed + 0.2 * $distance }]
    }
    if { $best == "" || $cost < $best_cost } {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

set taps {}
foreach entry $tree_nets {
  lassign $entry net inverted
  if { $inverted } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set arrival [slow_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if { $arrival != "" } {
        lappend taps [list $net $arrival {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}

set aim [expr { [mean_register_latency clk slow] - $::env(MACRO_CLOCK_LEAD) }]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach pin $::macro_clock_pins {
  dict lappend macros [lindex $pin 0] [lindex $pin 1]
}
dict for {inst mterms} $macros {
  set first [$inst getITerm [lindex $mterms 0]]
  set box [$first getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lassign [pick_tap $taps $aim $x $y] net arrival tap_x tap_y
  set loads {}
  foreach mterm $mterms {
    [$inst getITerm $mterm] connect $net
    lappend loads [get_pins [$inst getName]/[$mterm getName]]
  }
  set pins $loads

  # Feed buffer at the tap, and repeaters every MACRO_CLOCK_REPEAT um on the way to the pins,
  # inserted from the pins back. The way runs first along y, to the row of the macro's clock pin, so
  # that at the top it follows the band above the lanes rather than crossing them.
  set run_x [expr { ($x - $tap_x) / double($dbu) }]
  set run_y [expr { ($y - $tap_y) / double($dbu) }]
  set length [expr { abs($run_x) + abs($run_y) }]
  set repeaters [expr { int($length / $::env(MACRO_CLOCK_REPEAT)) }]
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  for { set index $repeaters } { $index >= 0 } { incr index -1 } {
    set along [expr { $index * $::env(MACRO_CLOCK_REPEAT) }]
    set step_y [expr { min($along, abs($run_y)) * ($run_y < 0 ? -1 : 1) }]
    set step_x [expr { max(0, $along - abs($run_y)) * ($run_x < 0 ? -1 : 1) }]
    set location [list [expr { $tap_x / double($dbu) + $step_x }] [expr { $tap_y / double($dbu) + $step_y }]]
    insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $loads -location $location \
      -buffer_name ${name}_clock_buffer_$index -net_name ${name}_clock_$index

    # The new buffer drives the loads; insert_buffer appends a number to its name
    set feed_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    foreach iterm [$feed_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set loads [get_pins [[$iterm getInst] getName]/A]
      }
    }
  }
  estimate_parasitics -placement
  set delay [expr { [slow_arrival [lindex $pins 0]] - $arrival }]
  utl::info FLW 953 "[$inst getName] clocked from [$net getName] at [format %.1f $arrival] ps,\
    [format %.1f $delay] ps more through [expr { $repeaters + 1 }] buffer(s) over [format %.0f $length] um,\
    aim [format %.1f $aim] ps."
}
detailed_placement

# Clock balance
# Each clock named in CLOCK_BALANCE as CLOCK:REFERENCE gets a delay chain at its port, so that its
# registers' mean latency comes within 15 ps of the reference's at the slow corner. Paths between
# the two are single-cycle paths of the faster clock.
if { [info exists ::env(CLOCK_BALANCE)] } {
  foreach pair $::env(CLOCK_BALANCE) {
    lassign [split $pair :] clock reference
    set target [mean_register_latency $reference slow]
    set bterm [$block findBTerm $clock]
    set box [$bterm getBBox]
    set location [list [expr { [$box xMin] / double($dbu) + 2 }] [expr { [$box yMin] / double($dbu) }]]
    set count 0
    set latency [mean_register_latency $clock slow]
    while { $target - $latency > 15 } {
      set loads {}
      foreach iterm [[$bterm getNet] getITerms] {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $loads -location $location \
        -buffer_name ${clock}_delay_buffer_$count -net_name ${clock}_delay_$count
      incr count
      estimate_parasitics -placement
      set latency [mean_register_latency $clock slow]
    }
    utl::info FLW 954 "$clock: $count delay buffer(s), mean register latency [format %.1f $latency] ps\
      against [format %.1f $target] ps of $reference."
  }
  detailed_placement
}

source $::env(FLOW_DIR)/scan_restitch.tcl
detailed_placement

# Setup and hold repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
