# Picture of a placed or routed level

# The viewer stays open on an error in its script and exits with status 0, so every error ends
# the session here and the caller looks for the picture.
file delete -force $::env(IMAGE_PNG)
if { [catch {
  foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
  }
  read_def $::env(IMAGE_DEF)

  # An offscreen session writes no file for its first picture, and one taken before the view is
  # fitted starts it up.
  save_image $::env(IMAGE_PNG)
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  if { !$::env(IMAGE_ROUTING) } {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [list [expr { [$die xMin] / double($dbu) - 1 }] [expr { [$die yMin] / double($dbu) - 1 }] \
    [expr { [$die xMax] / double($dbu) + 1 }] [expr { [$die yMax] / double($dbu) + 1 }]]
  set longest [expr { max([$die dx], [$die dy]) / double($dbu) }]
  save_image -area $area -resolution [expr { $longest / 1600.0 }] $::env(IMAGE_PNG)
  if { ![file exists $::env(IMAGE_PNG)] } {
    utl::error FLW 951 "No picture written to $::env(IMAGE_PNG)."
  }
} message] } {
  puts stderr "image: $message"
  exit 1
}
exit
