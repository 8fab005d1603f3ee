# Spare groups for metal-only ECOs, added after global placement so that every later step sees them. Sites
# come from scripts/spare_sites.py, a greedy cover of the free rows within the radius of a group centre. A
# level may set ::spare_floor (um) to keep the groups above it.
#
# Each group sits on two abutting rows at legal sites and is made FIRM, so the detailed placer moves the
# logic around it. Left PLACED, the groups in the crowded A/B channel were spread over up to 62 um.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set radius 140.0
set project [file normalize [file join $::env(COMMON_DIR) .. ..]]
set work [file join $::env(RESULTS_DIR) spares]
file mkdir $work

# cells of a group, lower row then upper row, each as kind and master
set lower_row {
  flop sg13g2_dfrbpq_1
  mux sg13g2_mux2_1
  xor sg13g2_xor2_1
}
set upper_row {
  nand sg13g2_nand2_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  nor sg13g2_nor2_1
  inv sg13g2_inv_1
  inv sg13g2_inv_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  buf sg13g2_buf_2
  tielo sg13g2_tielo
  tiehi sg13g2_tiehi
}
set gate_master sg13g2_slgcp_1
set gates_per_level 2

proc row_width { cells } {
  set width 0
  foreach {kind name} $cells {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  return $width
}
set cluster_width [expr { max([row_width $lower_row], [row_width $upper_row] + [[[ord::get_db] findMaster $gate_master] getWidth]) }]

# layout summary for the cover
set floor [expr { [info exists ::spare_floor] ? $::spare_floor : 0.0 }]
# MACRO_PLACE_HALO is gone by this stage, so a level without the 20 um halo sets ::spare_halo
set halo_x [expr { [info exists ::spare_halo] ? $::spare_halo : 20.0 }]
set halo_y $halo_x
set summary [open $work/layout.txt w]
puts $summary "floor $floor"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $summary [format "row %.3f %.3f %.3f %.3f %s" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$row getOrient]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    puts $summary [format "keepout %.3f %.3f %.3f %.3f" [expr { [ord::dbu_to_microns [$box xMin]] - $halo_x }] \
      [expr { [ord::dbu_to_microns [$box yMin]] - $halo_y }] [expr { [ord::dbu_to_microns [$box xMax]] + $halo_x }] \
      [expr { [ord::dbu_to_microns [$box yMax]] + $halo_y }]]
  } elseif { [$inst isPlaced] } {
    puts $summary [format "cell %.3f %.3f %.3f" [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] \
      [expr { [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]]
  }
}
# soft blockages only steer global placement, and the lane's channels hold logic under them
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  puts $summary [format "keepout %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $summary

set sites [exec python3 $project/scripts/spare_sites.py $work/layout.txt --radius $radius \
  --width [ord::dbu_to_microns $cluster_width] --site [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]]
set fh [open $work/sites.txt w]
puts $fh $sites
close $fh

set groups {}
foreach line [split $sites "\n"] {
  switch [lindex $line 0] {
    group { lappend groups [lrange $line 1 4] }
    cover { lassign [lrange $line 1 3] cover_groups cover_points cover_worst }
  }
}
if { [llength $groups] == 0 } {
  utl::error FLW 930 "no spare group sites"
}
utl::info FLW 931 "spare groups: [llength $groups], worst point of the free rows $cover_worst um from a group centre"

# the clock gates go to the groups nearest one and two thirds of the way along the level
set die [$block getDieArea]
set gate_groups {}
foreach share {0.333 0.667} {
  set target_x [expr { [ord::dbu_to_microns [$die xMin]] + $share * [ord::dbu_to_microns [$die dx]] }]
  set target_y [expr { ($floor + [ord::dbu_to_microns [$die yMax]]) / 2 }]
  set best ""
  set best_distance 1e30
  set index 0
  foreach group $groups {
    lassign $group x y
    set distance [expr { abs($x - $target_x) + abs($y - $target_y) }]
    if { $distance < $best_distance && [lsearch $gate_groups $index] < 0 } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lappend gate_groups $best
}

proc spare_inst { name master_name x y orient } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 932 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc orient_of { row_orient } {
  return [expr { $row_orient eq "R0" ? "R0" : "MX" }]
}

set created 0
set number 0
foreach group $groups {
  incr number
  lassign $group x_um y_um low_orient high_orient
  set x0 [ord::microns_to_dbu $x_um]
  set y_low [ord::microns_to_dbu $y_um]
  set y_high [expr { $y_low + [[[lindex [$block getRows] 0] getSite] getHeight] }]
  set prefix spare_g${number}_
  set cells {}

  set upper $upper_row
  if { [lsearch $gate_groups [expr { $number - 1 }]] >= 0 } {
    lappend upper gate $gate_master
  }
  foreach {cells_of_row row_y orient} [list $lower_row $y_low $low_orient $upper $y_high $high_orient] {
    set x $x0
    array unset count
    foreach {kind master_name} $cells_of_row {
      set k [expr { [info exists count($kind)] ? $count($kind) : 0 }]
      set count($kind) [expr { $k + 1 }]
      set inst [spare_inst $prefix$kind$k $master_name $x $row_y [orient_of $orient]]
      lappend cells $inst
      set x [expr { $x + [[$inst getMaster] getWidth] }]
      incr created
    }
  }

  # inputs to the group's own ties, the reset held off; outputs open
  set low [odb::dbNet_create $block ${prefix}lo]
  set high [odb::dbNet_create $block ${prefix}hi]
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      set pin_name [$mterm getName]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { $master_name eq "sg13g2_tielo" && $pin_name eq "L_LO" } {
        $pin connect $low
      } elseif { $master_name eq "sg13g2_tiehi" && $pin_name eq "L_HI" } {
        $pin connect $high
      } elseif { [$mterm getIoType] eq "INPUT" } {
        $pin connect [expr { $pin_name eq "RESET_B" ? $high : $low }]
      }
    }
  }

  # the flop stays free, since a dont_touch flop stops the tree builder
  foreach inst $cells {
    if { [[$inst getMaster] getName] ne "sg13g2_dfrbpq_1" } {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

global_connect
utl::info FLW 933 "spare cells: $created in [llength $groups] groups, clock gates in groups [lmap index $gate_groups { expr { $index + 1 } }]"
