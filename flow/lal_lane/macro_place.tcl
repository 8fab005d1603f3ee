# Lane buffer, from north to south: SRAM_C with its pins up into the north
# channel, SRAM_A back to back with it and its pins down, the A/B channel,
# SRAM_B with its pins up, then the receive logic in the south half. The
# macros stay unrotated so that their Metal4 supply pins run upright under
# the Metal5 straps.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]
set site 0.48
set row 3.78
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc lane_sram { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 820 "[llength $found] macros match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc place_sram { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  utl::info FLW 821 [format "%s (%s) at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

set sram_a [lane_sram *u_sram_a*]
set sram_b [lane_sram *u_sram_b*]
set sram_c [lane_sram *u_sram_c*]

# centred across the lane on the site grid, bottom edges on row boundaries
proc centred { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set free [expr { $::width - [$master getWidth] / double($dbu) }]
  return [expr { floor($free / 2.0 / $::site) * $::site }]
}
proc height_of { inst } {
  return [expr { [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}
proc row_below { y } {
  return [expr { floor($y / $::row + 1e-6) * $::row }]
}

set c_y [row_below [expr { $height - $::env(LANE_NORTH_CHANNEL) - [height_of $sram_c] }]]
place_sram $sram_c [centred $sram_c] $c_y MX

set a_y [row_below [expr { $c_y - $halo_y - [height_of $sram_a] }]]
place_sram $sram_a [centred $sram_a] $a_y R0

set b_y [row_below [expr { $a_y - $::env(LANE_AB_CHANNEL) - [height_of $sram_b] }]]
place_sram $sram_b [centred $sram_b] $b_y MX
