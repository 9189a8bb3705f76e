# Small picture of a routed level for the README, from its final DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

proc save_doc_picture { file resolution } {
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::fit
  save_image -resolution $resolution $file
}

gui::show [list save_doc_picture $::env(IMAGE_FILE) $::env(IMAGE_RESOLUTION)] false
