# Layout picture of a DEF, for the README and the run records
# Takes PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH from the environment.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells at this scale
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {TopMetal1 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}

set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / 1000.0}]
set resolution [expr {$width_um / $::env(PICTURE_WIDTH)}]
save_image -resolution $resolution $::env(PICTURE_PNG)
