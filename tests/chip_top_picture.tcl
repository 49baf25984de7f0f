# Picture of the routed chip top, for the open GUI: openroad -gui -no_init tests/chip_top_picture.tcl
set chip_dir $::env(CHIP_DIR)
foreach lef [split [string trim [read [open $chip_dir/kit_lefs.txt]]]] {
  read_lef $lef
}
read_lef $::env(CHIP_LEF)
read_def $chip_dir/chip_top.def

gui::fit
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The slices' supply pins on M8 and M9 cover their outlines, so those layers are left out
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
# The offscreen view has no useful shape of its own, so the area is given
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1200 $::env(PICTURE_FILE)
exit
