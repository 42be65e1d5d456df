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

# cells and macros only, the grid hides them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# offscreen the view has no size of its own, so the die is given
set die [[ord::get_db_block] getDieArea]
set area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $value]
}
save_image -area $area -resolution 0.2 $::env(PICTURE)
