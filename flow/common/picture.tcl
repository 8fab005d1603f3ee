# layout picture of a saved stage: cells, macros, pins and the layers named
# in PICTURE_LAYERS (the TopMetal1 stripes unless set), without the rails; the
# viewer only draws inside its own event loop, so the image is saved from there
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set layers TopMetal1
if { [info exists ::env(PICTURE_LAYERS)] } {
  set layers $::env(PICTURE_LAYERS)
}
set style {
  gui::set_display_controls "Layers/*" visible false
}
foreach layer $layers {
  append style "\n  gui::set_display_controls \"Layers/$layer\" visible true"
}
append style {
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
}
gui::show "$style; save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)" false
