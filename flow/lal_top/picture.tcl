# placed top as a density map over the lanes and the band, with the TopMetal1 straps; the band's cells are too
# small to draw one by one at this width. With PICTURE_HIGHLIGHT (instance name patterns) only those instances
# are drawn, each pattern in a colour of its own, in place of the map.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set style {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  append style {
    gui::set_display_controls "Instances/StdCells/*" visible false
  }
  set group 0
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    append style "\n    select -type Inst -name $pattern -highlight $group"
    incr group
  }
  append style "\n    gui::clear_selections"
} else {
  append style {
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 60
    gui::set_heatmap Placement GridY 20
    gui::set_heatmap Placement rebuild
  }
}
append style "\n  gui::fit"
gui::show "$style; save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)" false
