# Release 1.3 layout change, first stage: the new normalized-key cone in the routed lane
#
# Starts from release 1.2's routed lane (ECO_START in the results folder). ECO_CONE is the cone of
# the 64 normalized-key flip-flops in release 1.3's synthesis, written by scripts/eco_cone.py.
# Every start cell keeps its place: new cells go into free sites of the patch's rows, the cells of
# the old cone that serve nothing else are removed, and only nets whose pins changed are routed
# again, globally here and in detail by the next stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CONE)
set prefix $::env(ECO_PREFIX)

proc net_pins { net } {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
proc is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 970 "ECO: instance $name of the cone is not in the routed lane."
  }
  return $inst
}

# Start state: places and net pins, for the nets to route again and the counts
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins [$net getName] [net_pins $net]
  }
}
report_checks -path_delay max -to [lmap end $eco_ends { get_pins "[lindex $end 0]/D" }] -digits 1 -format end

global_route -start_incremental

# Cone inputs: the bounding registers' outputs in the routed lane
set net_map {}
foreach leaf $eco_leaves {
  lassign $leaf new_net register pin
  set iterm [[find_inst $register] findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 971 "ECO: $register/$pin drives no net in the routed lane."
  }
  dict set net_map $new_net [$iterm getNet]
}

# Old cone: the D nets of the 64 flip-flops, taken off them
set old_nets {}
foreach end $eco_ends {
  lassign $end flop pin new_net
  set iterm [[find_inst $flop] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}

# New cells and nets, named with the prefix
set new_insts {}
set count 0
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 972 "ECO: no master $master_name."
  }
  set inst [odb::dbInst_create $block $master ${prefix}[incr count]]
  lappend new_insts $inst
  foreach {pin net_name} $connections {
    if { ![dict exists $net_map $net_name] } {
      dict set net_map $net_name [odb::dbNet_create $block ${prefix}n[dict size $net_map]]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net_name]
  }
}
foreach end $eco_ends {
  lassign $end flop pin new_net
  if { ![dict exists $net_map $new_net] } {
    utl::error FLW 973 "ECO: the cone drives no net $new_net."
  }
  [[find_inst $flop] findITerm $pin] connect [dict get $net_map $new_net]
}

# Cells that serve nothing any more, from the old D nets back to the registers
set removed {}
set queue [lmap net $old_nets { $net getName }]
while { $queue != {} } {
  set next {}
  foreach name $queue {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getBTerms] != {} } {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      }
    }
    if { $loads } {
      continue
    }
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if { [regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} $master] } {
        utl::error FLW 974 "ECO: register [$inst getName] would lose its loads."
      }
      set outputs_used 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net } {
          set outputs_used 1
        }
      }
      if { $outputs_used } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { $input != "NULL" && ![$input isSpecial] && [$iterm isInputSignal] } {
          lappend next [$input getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    if { [$net getITerms] == {} } {
      odb::dbNet_destroy $net
    }
  }
  set queue [lsort -unique $next]
}
utl::info FLW 975 "ECO: [llength $new_insts] cells added, [llength $removed] removed."

# First places: the mean of each new cell's placed neighbours, repeated for chains of new cells
set new_names [lmap inst $new_insts { $inst getName }]
set spot {}
foreach inst $new_insts {
  dict set spot [$inst getName] {}
}
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if { $neighbour == $inst } {
          continue
        }
        if { [dict exists $spot $name] } {
          if { [dict get $spot $name] != {} } {
            lappend xs [lindex [dict get $spot $name] 0]
            lappend ys [lindex [dict get $spot $name] 1]
          }
        } else {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { $xs != {} } {
      dict set spot [$inst getName] [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
    }
  }
}

# Room: fill and decap under each new cell's first place, within the patch's rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr { round($::env(ECO_FILL_REACH_X) * $dbu) }]
set reach_y [expr { $row_height * $::env(ECO_FILL_REACH_ROWS) }]
set boxes {}
foreach inst $new_insts {
  lassign [dict get $spot [$inst getName]] x y
  lappend boxes [list [expr { $x - $reach_x }] [expr { $y - $reach_y }] [expr { $x + $reach_x }] [expr { $y + $reach_y }]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if { ![is_fill $inst] } {
    continue
  }
  set box [$inst getBBox]
  foreach room $boxes {
    lassign $room x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
utl::info FLW 976 "ECO: $fill_removed fill and decap cells taken out of the patch's rows."

# Legalize the new cells alone: every other cell is locked where it is, and must not move
proc legalize_patch {} {
  global places
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $places [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # New cells keep a little room beside them, so that their pins don't crowd one gcell
  set movable {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      lappend movable [$inst getName]
    }
  }
  if { $movable != {} } {
    set_placement_padding -instances [get_cells $movable] -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $places $name] && [dict get $places $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      incr moved
      utl::warn FLW 969 "ECO: $name was [dict get $places $name], is [[$inst getMaster] getName] [$inst getLocation]."
    }
  }
  if { $moved } {
    utl::error FLW 977 "ECO: $moved start cells moved or resized in legalization."
  }
}

# Nets whose pins changed since the start
proc changed_nets {} {
  global pins
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && (![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] != [net_pins $net]) } {
      dict set changed [$net getName] $net
    }
  }
  return $changed
}

# Timing into the 64 flip-flops on global routes: setup at the slow corner, hold at the fast one,
# both loaded
proc report_ends { title } {
  global eco_ends
  set ends [lmap end $eco_ends { get_pins "[lindex $end 0]/D" }]
  puts "ECO timing, $title"
  report_checks -path_delay max -to $ends -digits 1
  report_checks -path_delay min -to $ends -digits 1
  report_checks -path_delay max -to $ends -digits 1 -format end -group_path_count 64
  report_checks -path_delay min -to $ends -digits 1 -format end -group_path_count 64
}

foreach inst $new_insts {
  $inst setLocation {*}[dict get $spot [$inst getName]]
  $inst setPlacementStatus PLACED
}
legalize_patch
set cone_changed [changed_nets]
global_route -end_incremental
estimate_parasitics -global_routing
report_ends "new cone, global routes"

# Repair inside the patch: only new cells may be sized or buffered, and only the patch's nets
# (those whose pins changed) buffered. Setup aims above 0, since sign-off extracts the wires.
global_route -start_incremental
set held_insts {}
set locked_insts {}
foreach inst [$block getInsts] {
  if { [dict exists $places [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
  if { [dict exists $places [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $cone_changed [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repair_added [expr { [llength [$block getInsts]] - $before }]
utl::info FLW 979 "ECO: repair added $repair_added cells."
legalize_patch
foreach inst $locked_insts {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires and are routed again
set changed [changed_nets]
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 978 "ECO: [dict size $changed] nets to route again."
global_route -end_incremental
estimate_parasitics -global_routing
report_ends "after repair, global routes"

# Records for the later stages and the run's record
set file [open $::env(RESULTS_DIR)/eco_patch.txt w]
puts $file "added [llength $new_insts]"
puts $file "repair_added $repair_added"
puts $file "removed [llength $removed]"
puts $file "fill_removed $fill_removed"
puts $file "rerouted [dict size $changed]"
foreach name [lsort $removed] {
  puts $file "removed_cell $name"
}
foreach name [lsort [dict keys $changed]] {
  puts $file "rerouted_net $name"
}
close $file

orfs_write_db $::env(RESULTS_DIR)/eco_1_patch.odb
