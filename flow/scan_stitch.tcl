# Scan chains stitched by location after a first global placement

source $::env(FLOW_DIR)/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pins are fixed, so the flow skips its own placement without them. The chain order needs
# cell locations, so we place once here; global placement later starts again from scratch.
global_placement -density $::env(PLACE_DENSITY)

# Chain ports of this level: scan bits that do not go straight to a hardened block
proc drives_block { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      return 1
    }
  }
  return 0
}

set ports {}
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  set in_bterm [$block findBTerm $scan_in]
  set out_bterm [$block findBTerm $scan_out]
  if { [drives_block $in_bterm] || [drives_block $out_bterm] } {
    continue
  }
  set box [$in_bterm getBBox]
  lappend ports [list $in_bterm $out_bterm [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [llength $ports] != $::env(SCAN_CHAINS) } {
  utl::error FLW 931 "Found [llength $ports] chain ports on [$block getName], expected $::env(SCAN_CHAINS)."
}

# The edge that holds the chain ports decides the direction of the chains
set die [$block getDieArea]
set mean_x 0
set mean_y 0
foreach port $ports {
  set mean_x [expr { $mean_x + [lindex $port 2] / double([llength $ports]) }]
  set mean_y [expr { $mean_y + [lindex $port 3] / double([llength $ports]) }]
}
set distances [list \
  north [expr { [$die yMax] - $mean_y }] south [expr { $mean_y - [$die yMin] }] \
  west [expr { $mean_x - [$die xMin] }] east [expr { [$die xMax] - $mean_x }]]
set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
if { $side == "north" || $side == "south" } {
  set across 0
  set along 1
  set port_order [lsort -integer -index 2 $ports]
} else {
  set across 1
  set along 0
  set port_order [lsort -integer -decreasing -index 3 $ports]
}
set outward [expr { $side == "north" || $side == "east" ? "-decreasing" : "-increasing" }]
set inward [expr { $outward == "-decreasing" ? "-increasing" : "-decreasing" }]

# Scan flip-flops by clock domain, so that no chain mixes clocks
set domain_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if { ![dict exists $domain_of $name] } {
      dict set domain_of $name [get_name $clock]
    }
  }
}
set domains {}
set unclocked {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if { [dict exists $domain_of $name] } {
    dict lappend domains [dict get $domain_of $name] [list $inst $x $y]
  } else {
    lappend unclocked $name
  }
}
if { $unclocked != {} } {
  utl::error FLW 932 "[llength $unclocked] scan flip-flops have no clock: [lrange $unclocked 0 9]"
}

# Chains per domain in proportion to its flip-flops, at least one each
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
foreach clock [lsort [dict keys $domains]] {
  set count [expr { max(1, int(round($::env(SCAN_CHAINS) * [llength [dict get $domains $clock]] / double($total)))) }]
  dict set shares $clock $count
  incr given $count
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict set shares $largest [expr { [dict get $shares $largest] + $::env(SCAN_CHAINS) - $given }]

# Each chain takes a strip across the port edge and runs out along one half of it and back along
# the other, so both of its ends are near the ports.
set chains {}
dict for {clock flops} $domains {
  set count [dict get $shares $clock]
  set sorted [lsort -integer -index [expr { $across + 1 }] $flops]
  set size [expr { [llength $sorted] / double($count) }]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set strip [lrange $sorted [expr { int(round($chain * $size)) }] [expr { int(round(($chain + 1) * $size)) - 1 }]]
    set half [expr { [llength $strip] / 2 }]
    set out_leg [lsort -integer $outward -index [expr { $along + 1 }] [lrange $strip 0 [expr { $half - 1 }]]]
    set back_leg [lsort -integer $inward -index [expr { $along + 1 }] [lrange $strip $half end]]
    set order {}
    foreach flop [concat $out_leg $back_leg] {
      lappend order [lindex $flop 0]
    }

    # A chain must not end on the first stage of a synchronizer
    set last [expr { [llength $order] - 1 }]
    for { set i $last } { $i >= 0 } { incr i -1 } {
      if { ![string match $::env(SCAN_AVOID_LAST) [[lindex $order $i] getName]] } {
        break
      }
    }
    if { $i < 0 } {
      utl::error FLW 933 "Every flip-flop of a $clock chain matches $::env(SCAN_AVOID_LAST)."
    }
    set end [lindex $order $i]
    set order [lreplace $order $i $i]
    lappend order $end

    set middle 0
    foreach flop $strip {
      set middle [expr { $middle + [lindex $flop [expr { $across + 1 }]] / double([llength $strip]) }]
    }
    lappend chains [list $middle $clock $order]
  }
}
if { $side == "north" || $side == "south" } {
  set chains [lsort -real -index 0 $chains]
} else {
  set chains [lsort -real -decreasing -index 0 $chains]
}

# Stitch: scan_in to SI, QN to the next SI, the last QN to scan_out. The RTL ties scan_out low,
# and the tie with any buffers behind it goes.
proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc remove_if_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] } {
      utl::error FLW 935 "[$inst getName] drives the tied scan output and is no tie or buffer."
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_if_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# A clock named in SCAN_LAST_PORT_CLOCK takes the level's last chain port (highest bit), so that
# its port pair is fixed for the constraints and the tester whatever the placement.
if { [info exists ::env(SCAN_LAST_PORT_CLOCK)] && $::env(SCAN_LAST_PORT_CLOCK) != "" } {
  set fixed_clock $::env(SCAN_LAST_PORT_CLOCK)
  set fixed_chains {}
  set other_chains {}
  foreach chain $chains {
    if { [lindex $chain 1] == $fixed_clock } {
      lappend fixed_chains $chain
    } else {
      lappend other_chains $chain
    }
  }
  if { [llength $fixed_chains] != 1 } {
    utl::error FLW 936 "Expected one $fixed_clock chain for the last port, found [llength $fixed_chains]."
  }
  set last_port [lindex $ports end]
  set other_ports {}
  foreach port $port_order {
    if { $port != $last_port } {
      lappend other_ports $port
    }
  }
  set chains [concat $other_chains $fixed_chains]
  set port_order [concat $other_ports [list $last_port]]
}

foreach chain $chains port $port_order {
  lassign $chain middle clock order
  lassign $port in_bterm out_bterm
  set label [$in_bterm getName]
  set net_name [string map {[ _ ] _} $label]

  set net [$in_bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${net_name}_chain"]
    $in_bterm connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN] "[$flop getName]_scan_q"]
  }

  set old [$out_bterm getNet]
  if { $old != "NULL" } {
    $out_bterm disconnect
    remove_if_unloaded $old
  }
  $out_bterm connect $net
  utl::info FLW 934 "Chain $label -> [$out_bterm getName]: [llength $order] $clock flip-flops."
}
