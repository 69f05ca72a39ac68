# Buffer tree for the scan enable, built on the global placement

# The buffers and inverters (BUF, HB, INV, CKINV) that timing-driven placement put on the scan enable go first, and
# their loads come back to the port. Then the loads are split at the middle of the longer side of
# their box until each group is small enough for one buffer, which goes to the group's centre; a
# cut at the middle rather than the median keeps groups from spanning the lane row at the top. The
# buffers' inputs are grouped the same way, level by level, until the port can drive what is left.
# The buffers are dont_touch, so that the area recovery of later repairs does not shrink them.
set block [ord::get_db_block]
set port_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set sinks {}
set repeaters {}
set nets [list [list $port_net 0]]
while { $nets != {} } {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      lappend repeaters $inst
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend nets [list $output [expr { [string match *INV* $master] ? !$inverted : $inverted }]]
      }
    } elseif { $inverted } {
      utl::error FLW 943 "[$inst getName] ($master) takes the scan enable inverted."
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if { $output != "NULL" } {
    odb::dbNet_destroy $output
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $port_net
}

set fanout $::env(SCAN_ENABLE_FANOUT)
set leaf_buffer [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set trunk_buffer [[ord::get_db] findMaster $::env(SCAN_ENABLE_TRUNK_BUFFER)]
if { $leaf_buffer == "NULL" || $trunk_buffer == "NULL" } {
  utl::error FLW 941 "No buffer master $::env(SCAN_ENABLE_BUFFER) or $::env(SCAN_ENABLE_TRUNK_BUFFER)."
}

proc split_loads { loads fanout } {
  if { [llength $loads] <= $fanout } {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
  set width [expr { [lindex $xs end] - [lindex $xs 0] }]
  set height [expr { [lindex $ys end] - [lindex $ys 0] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $loads]
  set middle [expr { $index == 1 ? ([lindex $xs 0] + [lindex $xs end]) / 2 : ([lindex $ys 0] + [lindex $ys end]) / 2 }]
  set first 0
  foreach load $sorted {
    if { [lindex $load $index] > $middle } {
      break
    }
    incr first
  }
  if { $first == 0 || $first == [llength $sorted] } {
    set first [expr { [llength $sorted] / 2 }]
  }
  return [concat [split_loads [lrange $sorted 0 [expr { $first - 1 }]] $fanout] \
    [split_loads [lrange $sorted $first end] $fanout]]
}

proc load_location { iterm } {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set loads {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads [concat [list $iterm] [load_location $iterm]]
  }
}
set sinks [llength $loads]

set level 0
set buffers 0
set tree {}
while { [llength $loads] > $fanout } {
  set next {}
  set group_index 0
  foreach group [split_loads $loads $fanout] {
    set name "scan_enable_l${level}_$group_index"
    set inst [odb::dbInst_create $block [expr { $level == 0 ? $leaf_buffer : $trunk_buffer }] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach load $group {
      set x [expr { $x + [lindex $load 1] / [llength $group] }]
      set y [expr { $y + [lindex $load 2] / [llength $group] }]
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $port_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend tree $inst
    lappend next [list [$inst findITerm A] $x $y]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}

# The port's driver is weak and far from the trunk, so a root buffer sits at the port
set box [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getBBox]
set root [odb::dbInst_create $block $trunk_buffer scan_enable_root_buffer]
set net [odb::dbNet_create $block scan_enable_root]
foreach load $loads {
  [lindex $load 0] disconnect
  [lindex $load 0] connect $net
}
[$root findITerm Y] connect $net
[$root findITerm A] connect $port_net
$root setLocation [expr { min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax]) }] \
  [expr { min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [[$root getMaster] getHeight]) }]
$root setPlacementStatus PLACED
lappend tree $root
incr buffers
foreach inst $tree {
  $inst setDoNotTouch 1
}
global_connect
utl::info FLW 942 "Scan enable: $sinks loads under $buffers buffers in $level levels."
