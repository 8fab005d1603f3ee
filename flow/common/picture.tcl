# layout picture of a saved stage: cells, macros, pins and the TopMetal1
# stripes, without the rails; the viewer only draws inside its own event
# loop, so the image is saved from there
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set style {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
}
gui::show "$style; save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)" false
