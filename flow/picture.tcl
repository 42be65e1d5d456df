set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, with the signal wiring when asked for; the grid hides them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_WIRES)]} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
# offscreen the view has no size of its own, so the die is given
set die [[ord::get_db_block] getDieArea]
set area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $value]
}
set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -area $area -resolution $resolution $::env(PICTURE)
