# Via stacks from the M2 rails up to the M5 straps on every other rail of each net, alternating
# from one strap column to the next. Every gcell edge that global routing left over its capacity lay
# in a strap column, where a stack takes M4 tracks at each rail; a column now takes half as many.
# Each rail still meets a strap of its net at every second column, and the top's own cells draw
# about 33 mW in all. North of the lane row, where the last edges over capacity lay, a rail keeps
# a stack at every fourth column.

set block [ord::get_db_block]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr { [$row_box yMax] - [$row_box yMin] }]
set core_y [[$block getCoreArea] yMin]
set pitch [expr { round($::env(TOP_M5_STRAP_PITCH) * [$block getDefUnits]) }]

# North edge of the lane row
set lane_north 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rp_lane" } {
    set lane_north [expr { max($lane_north, [[$inst getBBox] yMax]) }]
  }
}
if { $lane_north == 0 } {
  utl::error FLW 953 "No lane found for the north band's via stacks."
}

proc stack_part { box } {
  if { [$box isVia] } {
    set via [$box getBlockVia]
    return [expr { $via != "NULL" && [regexp {^VIA(23|34|45)_} [$via getName]] }]
  }
  return [expr { [[$box getTechLayer] getName] == "M3" }]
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
  dict for {key boxes} $stacks {
    lassign $key column yc
    set rail [expr { int(round(double($yc - $core_y) / $row_height)) / 2 }]
    set share [expr { $yc > $lane_north ? 4 : 2 }]
    if { ($column + $rail) % $share } {
      foreach box $boxes { odb::dbSBox_destroy $box }
      incr removed
    } else {
      set box [lindex $boxes 0]
      dict lappend remaining $yc [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr kept
    }
  }
  # Every rail keeps a stack
  foreach rail $rails {
    set y [expr { ([$rail yMin] + [$rail yMax]) / 2 }]
    set found 0
    if { [dict exists $remaining $y] } {
      foreach x [dict get $remaining $y] {
        if { $x >= [$rail xMin] && $x <= [$rail xMax] } {
          set found 1
          break
        }
      }
    }
    if { !$found } {
      utl::error FLW 951 "$name rail at y [expr { $y / double([$block getDefUnits]) }] um keeps no via stack to M5."
    }
  }
}
utl::info FLW 952 "M2 to M5 via stacks: $kept kept, $removed removed."
