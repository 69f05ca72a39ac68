# Picture of the lane around release 1.3's patch: the new cells (IMAGE_PREFIX) highlighted over
# the placed cells (wires hidden), in the box that holds them with a margin

file delete -force $::env(IMAGE_PNG)
if { [catch {
  foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
  }
  read_def $::env(IMAGE_DEF)
  save_image $::env(IMAGE_PNG)
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box {}
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match "$::env(IMAGE_PREFIX)*" [$inst getName]] } {
      continue
    }
    gui::highlight_inst [$inst getName] 0
    set b [$inst getBBox]
    if { $box == {} } {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      set box [list [expr { min([lindex $box 0], [$b xMin]) }] [expr { min([lindex $box 1], [$b yMin]) }] \
        [expr { max([lindex $box 2], [$b xMax]) }] [expr { max([lindex $box 3], [$b yMax]) }]]
    }
    incr count
  }
  if { !$count } {
    utl::error FLW 952 "No cell named $::env(IMAGE_PREFIX)* in $::env(IMAGE_DEF)."
  }
  set margin 3.0
  set area [list [expr { [lindex $box 0] / double($dbu) - $margin }] [expr { [lindex $box 1] / double($dbu) - $margin }] \
    [expr { [lindex $box 2] / double($dbu) + $margin }] [expr { [lindex $box 3] / double($dbu) + $margin }]]
  set longest [expr { max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1]) }]
  save_image -area $area -resolution [expr { $longest / 1200.0 }] $::env(IMAGE_PNG)
  if { ![file exists $::env(IMAGE_PNG)] } {
    utl::error FLW 953 "No picture written to $::env(IMAGE_PNG)."
  }
  puts "image: $count cells of the patch in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
} message] } {
  puts stderr "image: $message"
  exit 1
}
exit
