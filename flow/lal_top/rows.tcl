# rows are cut exactly at the lane outlines: the port strip and the band abut the lanes, and the channels
# between lanes carry supply straps only, so no top cell drifts a millimetre south of the band. the cut is done
# here because cut_rows also took the strip rows under the lanes.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lal_lane"} {
    lappend lanes [$inst getBBox]
  }
}
set least_width [ord::microns_to_dbu 10.0]

set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set beside {}
  foreach lane $lanes {
    if {[$box yMin] < [$lane yMax] && [$box yMax] > [$lane yMin]} {
      lappend beside $lane
    }
  }
  if {![llength $beside]} {
    incr kept
    continue
  }

  # free stretches of the row; a stretch with a lane on each side is a channel between lanes
  set edges [list [list [$box xMin] 0]]
  foreach lane [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $beside] {
    lappend edges [list [$lane xMin] 1] [list [$lane xMax] 1]
  }
  lappend edges [list [$box xMax] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set piece 0
  foreach {start end} $edges {
    lassign $start west west_lane
    lassign $end east east_lane
    if {$east - $west < $least_width || ($west_lane && $east_lane)} continue
    odb::dbRow_create $block ${name}_$piece $site $west $y $orient HORIZONTAL \
      [expr {($east - $west) / $site_width}] $site_width
    incr piece
    incr kept
  }
}
puts "rows after cutting at the lanes: $kept"
