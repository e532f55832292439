# Picture of a top stage

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw the cells, slices and pins without the supply mesh, which hides them
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 4000}]
set resolution [expr {$die_width / double($pixels)}]
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Misc/Instances/Pins} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  save_image -resolution $resolution $::env(IMAGE_FILE)
" false
