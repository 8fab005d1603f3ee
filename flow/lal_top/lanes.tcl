# lanes west to east in name order, on the port strip, one channel apart
set channel 29.76
set strip 7.56

set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "lal_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
if {[llength $lanes] != 4} {
  utl::error FLW 901 "expected four lal_lane instances, found [llength $lanes]"
}

set x $channel
foreach entry [lsort -dictionary -index 0 $lanes] {
  lassign $entry name inst
  place_macro -macro_name $name -location [list $x $strip] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 910 "$name at [format {%.2f %.2f} $x $strip]"
  set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $channel}]
}

# The lane's supply vias on its shared edge rails reach up to 0.63 um past its outline on Metal2 to TopMetal1,
# which its abstract leaves out, so the top's own wires keep off those strips.
set reach 0.63
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach entry $lanes {
  set box [[lindex $entry 1] getBBox]
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $layer]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [ord::microns_to_dbu $reach]}]
    odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu $reach]}] [$box xMax] [$box yMin]
  }
}
