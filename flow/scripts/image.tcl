# layout picture of the level at a stage, with cell outlines but no layers; below about 0.25 um
# a pixel the viewer leaves standard cells out
read_db $::env(BUILD_DIR)/$::env(IMAGE_STAGE).odb
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# signal routing on the layers that IMAGE_LAYERS names, without the supply nets
if {[info exists ::env(IMAGE_LAYERS)]} {
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
save_image -area [list 0 0 $width $height] -resolution [expr {min(0.24, max($width, $height) / 1000.0)}] \
  $::env(IMAGE_FILE)
exit
