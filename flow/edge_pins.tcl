# Pin placement along the die edges, in a given order

# Port bits of a bus (or the scalar port) in index order.
proc bus_bits { base } {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { $name == $base } {
      return [list $name]
    }
    set prefix "$base\["
    if { [string first $prefix $name] == 0 } {
      set index [string range $name [string length $prefix] end-1]
      lappend bits [list $index $name]
    }
  }
  if { $bits == {} } {
    utl::error FLW 901 "No port $base in [$block getName]."
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Spread the pins evenly from start to end (um) along one edge: west to east on the north and south
# edges, north to south on the west and east edges. Every pin sits on a track of its layer.
proc place_edge_pins { side layer names start end } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr { [$die xMax] / double($dbu) }]
  set die_height [expr { [$die yMax] / double($dbu) }]
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set pitch [expr { $pitch / double($dbu) }]

  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { floor(($end - $start) / $pitch / $count) * $pitch }]
  if { $step < 2 * $pitch } {
    utl::error FLW 902 "$count pins do not fit on the $side edge between $start and $end um."
  }

  set position [expr { $start + $step / 2.0 }]
  foreach name $names {
    switch $side {
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
      west { set location [list 0 [expr { $die_height - $position }]] }
      east { set location [list $die_width [expr { $die_height - $position }]] }
    }
    if { $side == "north" || $side == "south" } {
      set size {0.024 0.240}
    } else {
      set size {0.240 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

# Every port must have been placed.
proc check_all_pins_placed { } {
  set block [ord::get_db_block]
  set missing {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
      lappend missing [$bterm getName]
    }
  }
  if { $missing != {} } {
    utl::error FLW 903 "Ports without a place: [lrange $missing 0 20]"
  }
}
