# After the clock tree: SRAM clocks, constraints against the tree, repair at both corners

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

# Of the taps within 25 um that are not late, the one closest in time; else the nearest tap that
# is not late. A late SRAM clock costs hold buffers on every SRAM input.
proc pick_tap { taps target x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) }]
    if { $arrival > $target + 5 } {
      set cost [expr { 1e6 + $arrival }]
    } elseif { $distance <= 25 } {
      set cost [expr { $target - $arrival }]
    } else {
      set cost [expr { 1e3 + $distance }]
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

set aim [expr { [mean_clock_arrival clk slow] - $::env(MACRO_CLOCK_LEAD) }]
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

  # First pass counts 30 ps for the buffer and its wire
  lassign [pick_tap $taps [expr { $aim - 30 }] $x $y] net arrival tap_x tap_y
  set pins {}
  foreach mterm $mterms {
    [$inst getITerm $mterm] connect $net
    lappend pins [get_pins [$inst getName]/[$mterm getName]]
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $pins \
    -location [list [expr { $tap_x / double($dbu) }] [expr { $tap_y / double($dbu) }]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock

  # Second pass with the delay as built
  set buffer ""
  foreach iterm [[$first getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  estimate_parasitics -placement
  set delay [expr { [slow_arrival [lindex $pins 0]] - $arrival }]
  lassign [pick_tap $taps [expr { $aim - $delay }] $x $y] net arrival tap_x tap_y
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation $tap_x $tap_y
  utl::info FLW 953 "[$inst getName] clocked from [$net getName] at [format %.1f $arrival] ps,\
    [format %.1f $delay] ps more through its buffer and wire, aim [format %.1f $aim] ps."
}
detailed_placement

# Setup and hold repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
