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
  tiehi sg13g2_tiehi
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
  tielo sg13g2_tielo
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

# the least loaded tie of a level, or of either
proc pick_tie { tie_nets loads_name value } {
  upvar $loads_name loads
  set best ""
  dict for {net level} $tie_nets {
    if { ($value eq "any" || $level eq $value) && [dict get $loads $net] < 8
         && ($best eq "" || [dict get $loads $net] < [dict get $loads $best]) } {
      set best $net
    }
  }
  if { $best eq "" } {
    utl::error FLW 934 "spare group: no tie left for a $value input"
  }
  dict incr loads $best
  return $best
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
  array unset count
  foreach {cells_of_row row_y orient} [list $lower_row $y_low $low_orient $upper $y_high $high_orient] {
    set x $x0
    foreach {kind master_name} $cells_of_row {
      set k [expr { [info exists count($kind)] ? $count($kind) : 0 }]
      set count($kind) [expr { $k + 1 }]
      set inst [spare_inst $prefix$kind$k $master_name $x $row_y [orient_of $orient]]
      lappend cells $inst
      set x [expr { $x + [[$inst getMaster] getWidth] }]
      incr created
    }
  }

  # Inputs go to the group's own ties, at most eight on a tie (the kit's fanout limit): the reset is held
  # off, clocks, data and enables of the flop and the clock gate are held low, and the logic inputs take
  # whichever tie has the fewest loads. Outputs stay open.
  set tie_nets {}
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if { $master_name ni {sg13g2_tielo sg13g2_tiehi} } {
      continue
    }
    set net [odb::dbNet_create $block "[$inst getName]_net"]
    foreach pin [$inst getITerms] {
      if { [[$pin getMTerm] getIoType] eq "OUTPUT" } {
        $pin connect $net
      }
    }
    dict set tie_nets $net [expr { $master_name eq "sg13g2_tielo" ? "low" : "high" }]
  }
  set loads [dict map {net value} $tie_nets { expr 0 }]
  set free {}
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if { $master_name in {sg13g2_tielo sg13g2_tiehi} } {
      continue
    }
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      if { [$mterm getName] eq "RESET_B" } {
        $pin connect [pick_tie $tie_nets loads high]
      } elseif { $master_name in [list sg13g2_dfrbpq_1 $gate_master] } {
        $pin connect [pick_tie $tie_nets loads low]
      } else {
        lappend free $pin
      }
    }
  }
  foreach pin $free {
    $pin connect [pick_tie $tie_nets loads any]
  }

  # the flop stays free, since a dont_touch flop stops the tree builder
  foreach inst $cells {
    if { [[$inst getMaster] getName] ne "sg13g2_dfrbpq_1" } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [dict keys $tie_nets] {
    $net setDoNotTouch 1
  }
}

global_connect
utl::info FLW 933 "spare cells: $created in [llength $groups] groups, clock gates in groups [lmap index $gate_groups { expr { $index + 1 } }]"
