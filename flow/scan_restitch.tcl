# Scan chains again, after the clock tree
# Hold on a chain hop follows the skew between its two flip-flops, and chains stitched by location
# alone cross from early to late branches of the tree many times. Each chain keeps its flip-flops
# and ports; they are taken in bands of SCAN_LATENCY_BAND ps of clock arrival, latest first, and
# in their stitched order within a band, so that a hop goes to a flip-flop clocked no later than
# the band allows.

source $::env(FLOW_DIR)/edge_pins.tcl
set block [ord::get_db_block]

proc scan_clock_arrival { flop } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins [$flop getName]/CLK] }
  if { ![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 941 "[$flop getName] has no rising clock arrival."
  }
  return [expr { ($early + $late) / 2 }]
}

# Scan loads reached from a net through buffers and inverters, each with the first pin on the way
proc scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { ([[$inst getMaster] isBlock] && [string match scan_in* $pin]) || ([string match SDF* $master] && $pin == "SI") } {
      lappend found [list $iterm $iterm]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      foreach load [scan_loads [[$inst findITerm Y] getNet]] {
        lappend found [list [lindex $load 0] $iterm]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list $bterm $bterm]
    }
  }
  return $found
}

proc remove_unloaded_buffer { inst } {
  set output [[$inst findITerm Y] getNet]
  if { $output != "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1) } {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if { $output != "NULL" } {
    odb::dbNet_destroy $output
  }
  foreach iterm [$input getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]] } {
      remove_unloaded_buffer $driver
    }
  }
}

foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  set in_bterm [$block findBTerm $scan_in]
  set net [$in_bterm getNet]

  # Trace the chain from its input port to its output port
  set flops {}
  set head ""
  set tail ""
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 942 "Chain $scan_in: [llength $loads] scan loads on net [$net getName]."
    }
    lassign [lindex $loads 0] load first
    if { [string match *dbBTerm* $load] } {
      if { [$load getName] != $scan_out } {
        utl::error FLW 943 "Chain $scan_in ends at [$load getName], expected $scan_out."
      }
      set tail $load
      break
    }
    set flop [$load getInst]
    if { [[$flop getMaster] isBlock] } {
      break
    }
    if { $head == "" } {
      set head [[$flop findITerm SI] getNet]
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { [llength $flops] < 2 } {
    continue
  }

  # Order by arrival band, latest first, stable within a band
  set keyed {}
  set index 0
  foreach flop $flops {
    set band [expr { int(floor([scan_clock_arrival $flop] / $::env(SCAN_LATENCY_BAND))) }]
    lappend keyed [list $band $index $flop]
    incr index
  }
  set order {}
  foreach entry [lsort -integer -decreasing -index 0 $keyed] {
    lappend order [lindex $entry 2]
  }

  # A chain must not end on the first stage of a synchronizer
  for { set i [expr { [llength $order] - 1 }] } { $i >= 0 } { incr i -1 } {
    if { ![string match $::env(SCAN_AVOID_LAST) [[lindex $order $i] getName]] } {
      break
    }
  }
  set end [lindex $order $i]
  set order [lreplace $order $i $i]
  lappend order $end

  # Stitch again: the chain's input net, each flop's QN straight to the next SI, the last QN to
  # what drove the output port
  set stale {}
  set previous $head
  foreach flop $order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    if { $old != $previous } {
      $si disconnect
      $si connect $previous
      foreach iterm [$old getITerms] {
        if { [$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] } {
          lappend stale [$iterm getInst]
        }
      }
    }
    set previous [[$flop findITerm QN] getNet]
  }
  # The output port, or the buffer that drives it alone, takes the new last QN. Cells on the old
  # way that also drive logic keep their input.
  set port_net [$tail getNet]
  set end_pin $tail
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$driver getMaster] getName]] && \
         [llength [$port_net getITerms]] == 1 } {
      set end_pin [$driver findITerm A]
    }
  }
  set old [$end_pin getNet]
  $end_pin disconnect
  $end_pin connect $previous
  foreach iterm [$old getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] } {
      lappend stale [$iterm getInst]
    }
  }
  foreach inst [lsort -unique $stale] {
    remove_unloaded_buffer $inst
  }
  utl::info FLW 944 "Chain $scan_in restitched: [llength $order] flip-flops in\
    [llength [lsort -unique [lmap entry $keyed { lindex $entry 0 }]]] arrival bands."
}
