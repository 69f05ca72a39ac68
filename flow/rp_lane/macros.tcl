# Lane macros: two single columns at the core's west and east edges, pins facing the logic between them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set core_east [expr { [$core xMax] / double($dbu) }]
set core_north [expr { [$core yMax] / double($dbu) }]

# Macros by master, counter banks and remap tables told apart by their instance names
proc macros_of { master {pattern *} } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set remap_tables [macros_of fakeregfile_128x64 *remap*]
set counter_banks [macros_of fakeregfile_128x64 *count*]
set level5 [macros_of fakeram_32x46]
set level6 [macros_of fakeregfile_64x64]
set level7 [macros_of fakeram7_128x64]
set level8 [macros_of fakeram_256x64]

# Every pin of these macros is on the west edge of the master. The west column is mirrored so that
# its pins face east; the east column keeps R0 and faces west.
set west_column [concat $remap_tables $level6 $level7 $level8]
set east_column [concat $level5 $counter_banks]
if { [llength $west_column] != 5 || [llength $east_column] != 6 } {
  utl::error FLW 911 "Expected 5 macros in the west column and 6 in the east, found\
    [llength $west_column] ($west_column) and [llength $east_column] ($east_column)."
}
set placed [llength [concat $west_column $east_column]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    incr placed -1
  }
}
if { $placed != 0 } {
  utl::error FLW 912 "The lane has macros that neither column holds."
}

# Both columns hang from the core's north edge, so the south band is free for the tuple ports,
# the input and output stages and the splitter flip-flops. The macros sit on the M4 pitch, so their
# pins are on track.
set grid [expr { [[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu) }]
set gap [expr { 2 * $::env(MACRO_ROWS_HALO_Y) }]

proc stack_column { names side orientation top west east grid gap } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lowest $top
  foreach name [lreverse $names] {
    set master [[$block findInst $name] getMaster]
    set width [expr { [$master getWidth] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    set y [expr { floor(($top - $height) / $grid) * $grid }]
    if { $side == "west" } {
      set x $west
    } else {
      # The unmirrored column's M4 pins meet the M3 and M5 tracks only at x = 0.088 um modulo
      # 0.144 um. Elsewhere the router's pin patches reach the macro's own M4 supply pins (1,346
      # violations at x = 45.414 um, none at 45.304 um).
      set x [expr { floor(($east - $width - 0.088) / 0.144) * 0.144 + 0.088 }]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set top [expr { $y - $gap }]
    set lowest $y
  }
  return $lowest
}

set west_bottom [stack_column $west_column west MY $core_north $core_west $core_east $grid $gap]
set east_bottom [stack_column $east_column east R0 $core_north $core_west $core_east $grid $gap]
utl::info FLW 913 "Macro columns reach down to [format %.2f $west_bottom] um (west) and\
  [format %.2f $east_bottom] um (east)."
if { $west_bottom < 20.0 || $east_bottom < 20.0 } {
  utl::error FLW 914 "The lane is too short for its macro columns and a south band of 20 um."
}
