# placed top as a density map over the lanes and the band, with the TopMetal1 straps; the band's cells are too
# small to draw one by one at this width
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set style {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 60
  gui::set_heatmap Placement GridY 20
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
}
gui::show "$style; save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)" false
