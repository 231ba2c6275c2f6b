source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set height [expr {[info exists ::env(PICTURE_HEIGHT)] ? $::env(PICTURE_HEIGHT) : 700}]
set resolution [expr {[$die dy] / 1000.0 / $height}]

# The image can only be saved from the viewer's own event loop.
gui::show [subst {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/M8" visible [expr {[info exists ::env(PICTURE_GRID)]}]
  gui::set_display_controls "Layers/M9" visible [expr {[info exists ::env(PICTURE_GRID)]}]
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(PICTURE_PNG)
}] false
