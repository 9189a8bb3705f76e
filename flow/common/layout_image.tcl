# Picture of a layout from its DEF, drawn by OpenROAD's GUI

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The rails and straps would hide the cells at this scale.
proc save_layout_image { file } {
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution 0.15 $file
}

gui::show [list save_layout_image $::env(IMAGE_FILE)] false
