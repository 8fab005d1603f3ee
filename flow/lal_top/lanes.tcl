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

# The ends of the lane's TopMetal1 stripes reach up to 0.63 um past its outline, which its abstract leaves out.
# Those of the supply that also owns the shared edge rails carry a via stack down to the rail on Metal2 to
# TopMetal1; the others are bare TopMetal1. The top's own wires keep off those ends alone, so that the lane's
# pins between and under the stripes stay open.
set reach [ord::microns_to_dbu 0.63]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ends 0
foreach entry $lanes {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    set layers TopMetal1
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "Metal1" && [$shape getDX] > [$box dx] / 2} {
          set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
        }
      }
    }
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1" || [$shape getDX] > [$shape getDY]} continue
        set x0 [expr {$origin_x + [$shape xMin]}]
        set x1 [expr {$origin_x + [$shape xMax]}]
        foreach layer $layers {
          set layer [$tech findLayer $layer]
          odb::dbObstruction_create $block $layer $x0 [$box yMax] $x1 [expr {[$box yMax] + $reach}]
          odb::dbObstruction_create $block $layer $x0 [expr {[$box yMin] - $reach}] $x1 [$box yMin]
        }
        incr ends
      }
    }
  }
}
utl::info FLW 913 "stripe ends kept clear past the lanes: $ends"
