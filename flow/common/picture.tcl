# layout picture of a saved stage; the viewer only draws inside its own
# event loop, so the image is saved from there
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::show "gui::fit; save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)" false
