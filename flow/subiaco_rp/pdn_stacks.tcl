# Via stacks from the M2 rails up to the M5 straps on every other rail of each net, alternating
# from one strap column to the next. Every gcell edge that global routing left over its capacity lay
# in a strap column, where a stack takes M4 tracks at each rail; a column now takes half as many.
# Each rail still meets a strap of its net at every second column, and the top's own cells draw
# about 33 mW in all. In the bands, where the last edges over capacity lay, a rail keeps a stack at
# every TOP_SOUTH_STACK_SHARE or TOP_NORTH_STACK_SHARE column. The rails of the first
# TOP_SOUTH_EDGE_ROWS rows feed the tuple ports' buffers and keep one at every
# TOP_SOUTH_EDGE_STACK_SHARE column.

set block [ord::get_db_block]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr { [$row_box yMax] - [$row_box yMin] }]
set core_y [[$block getCoreArea] yMin]
set pitch [expr { round($::env(TOP_M5_STRAP_PITCH) * [$block getDefUnits]) }]

# South and north edges of the lane row
set lane_south ""
set lane_north ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rp_lane" } {
    set box [$inst getBBox]
    set lane_south [expr { $lane_south == "" ? [$box yMin] : min($lane_south, [$box yMin]) }]
    set lane_north [expr { $lane_north == "" ? [$box yMax] : max($lane_north, [$box yMax]) }]
  }
}
if { $lane_north == "" } {
  utl::error FLW 953 "No lane found for the bands' via stacks."
}

proc stack_part { box } {
  if { [$box isVia] } {
    set via [$box getBlockVia]
    return [expr { $via != "NULL" && [regexp {^VIA(23|34|45)_} [$via getName]] }]
  }
  return [expr { [[$box getTechLayer] getName] == "M3" }]
}

# Whether a rail meets one of the stacks kept on its row
proc rail_fed { remaining rail } {
  set y [expr { ([$rail yMin] + [$rail yMax]) / 2 }]
  if { [dict exists $remaining $y] } {
    foreach x [dict get $remaining $y] {
      if { $x >= [$rail xMin] && $x <= [$rail xMax] } {
        return 1
      }
    }
  }
  return 0
}

set removed 0
set kept 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rails {}
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M2" } {
        lappend rails $box
        continue
      }
      if { ![stack_part $box] } {
        continue
      }
      set xc [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set yc [expr { ([$box yMin] + [$box yMax]) / 2 }]
      dict lappend stacks [list [expr { $xc / $pitch }] $yc] $box
    }
  }
  # Stacks by column and rail; the rail's index counts the rows of this net
  set remaining [dict create]
  set spare [dict create]
  dict for {key boxes} $stacks {
    lassign $key column yc
    set rail [expr { int(round(double($yc - $core_y) / $row_height)) / 2 }]
    if { $yc > $lane_north } {
      set share $::env(TOP_NORTH_STACK_SHARE)
    } elseif { $yc < $core_y + $::env(TOP_SOUTH_EDGE_ROWS) * $row_height } {
      set share $::env(TOP_SOUTH_EDGE_STACK_SHARE)
    } elseif { $yc < $lane_south } {
      set share $::env(TOP_SOUTH_STACK_SHARE)
    } else {
      set share 2
    }
    set box [lindex $boxes 0]
    set xc [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { ($column + $rail) % $share } {
      dict lappend spare $yc [list $xc $boxes]
    } else {
      dict lappend remaining $yc $xc
      incr kept
    }
  }

  # Every rail keeps a stack. A short rail beside a lane's corner can miss every kept column, and
  # then keeps the spare stack nearest its middle.
  foreach rail $rails {
    set y [expr { ([$rail yMin] + [$rail yMax]) / 2 }]
    if { [rail_fed $remaining $rail] || ![dict exists $spare $y] } {
      continue
    }
    set middle [expr { ([$rail xMin] + [$rail xMax]) / 2 }]
    set best ""
    set entries [dict get $spare $y]
    for { set index 0 } { $index < [llength $entries] } { incr index } {
      set x [lindex $entries $index 0]
      if { $x >= [$rail xMin] && $x <= [$rail xMax]
           && ($best == "" || abs($x - $middle) < abs([lindex $entries $best 0] - $middle)) } {
        set best $index
      }
    }
    if { $best != "" } {
      dict lappend remaining $y [lindex $entries $best 0]
      dict set spare $y [lreplace $entries $best $best]
      incr kept
    }
  }

  dict for {y entries} $spare {
    foreach entry $entries {
      foreach box [lindex $entry 1] { odb::dbSBox_destroy $box }
      incr removed
    }
  }

  foreach rail $rails {
    if { ![rail_fed $remaining $rail] } {
      set y [expr { ([$rail yMin] + [$rail yMax]) / 2 }]
      utl::error FLW 951 "$name rail at y [expr { $y / double([$block getDefUnits]) }] um keeps no via stack to M5."
    }
  }
}
utl::info FLW 952 "M2 to M5 via stacks: $kept kept, $removed removed."
