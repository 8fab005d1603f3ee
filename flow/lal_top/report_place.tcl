# slow-corner setup per clock and the use of the band, on the placed top
define_corners slow
foreach lib $::env(REPORT_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORT_FILE) w]
foreach clock {clk_core rxclk0 rxclk1 rxclk2 rxclk3 hclk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -slack_max 0.0]
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $out [format "clock %-9s wns %8s ns tns %9.3f ns failing %d" $clock $wns $tns [llength $paths]]
}

# band use: cell area above the lanes over the band's row area
set block [ord::get_db_block]
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lal_lane"} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $lane_top} {
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  lassign [$inst getLocation] x y
  if {$y >= $lane_top} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts $out [format "cells %d band use %.1f%%" $cells [expr {100.0 * $cell_area / $row_area}]]
close $out

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(REPORT_PATHS)
