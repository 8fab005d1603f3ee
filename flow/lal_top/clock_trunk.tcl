# clk_core trunk: from the pin north through the west channel, east along the band to the middle of the four lane
# taps, then an H-tree to a tap above each lane's clk_core pin. The tree builder then works below the tap nets
# only. Every tap sits the same number of buffers from the pin, so the lanes start level.

# the flow sources this inside a procedure, so what the procedures below share is global
set block [ord::get_db_block]
set ::trunk_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set ::trunk_spacing 300.0

proc point {pin} {
  set box [$pin getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one buffer at x y, driven from the net given; returns its output net
proc trunk_buffer {name from x y {net_name ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_buffer $name]
  set net [odb::dbNet_create $block [expr {$net_name eq "" ? "${name}_out" : $net_name}]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm X] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

# buffers every spacing um along a straight run; returns the net at its far end, named end_net if given
proc trunk_run {prefix from x0 y0 x1 y1 {count 0} {end_net ""}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$count == 0} {
    set count [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  }
  set net $from
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set net [trunk_buffer ${prefix}_$step $net $x $y [expr {$step == $count ? $end_net : ""}]]
  }
  return $net
}

set port [$block findBTerm clk_core]
set source [$port getNet]
set sinks {}
foreach pin [$source getITerms] {
  if {[$pin isInputSignal]} {
    lappend sinks $pin
  }
}

# taps just above the lane clock pins, lanes in name order; the trunk runs along the middle of the band
# and up the middle of the west channel
set taps {}
set channel_x 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lal_lane"} {
    lappend taps [list [$inst getName] [lindex [point [$inst findITerm clk_core]] 0]]
    set lane_top [ord::dbu_to_microns [[$inst getBBox] yMax]]
    set channel_x [expr {min($channel_x, [ord::dbu_to_microns [[$inst getBBox] xMin]] / 2.0)}]
  }
}
set taps [lsort -dictionary -index 0 $taps]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set band_y [expr {($lane_top + $core_top) / 2.0}]
set tap_y [expr {$lane_top + 15.0}]
set root_x [expr {([lindex $taps 0 1] + [lindex $taps 1 1] + [lindex $taps 2 1] + [lindex $taps 3 1]) / 4.0}]
set west_x [expr {([lindex $taps 0 1] + [lindex $taps 1 1]) / 2.0}]
set east_x [expr {([lindex $taps 2 1] + [lindex $taps 3 1]) / 2.0}]

# trunk: up the west channel, then east to the root
lassign [point $port] pin_x pin_y
set net [trunk_run clk_core_north $source $channel_x $pin_y $channel_x $band_y]
set root [trunk_run clk_core_east $net $channel_x $band_y $root_x $band_y]

# H-tree
set half_count [expr {max(1, int(ceil(($root_x - $west_x) / $::trunk_spacing)))}]
set leg_count [expr {max(1, int(ceil(($west_x - [lindex $taps 0 1]) / $::trunk_spacing)))}]
set west [trunk_run clk_core_west_arm $root $root_x $band_y $west_x $band_y $half_count]
set east [trunk_run clk_core_east_arm $root $root_x $band_y $east_x $band_y $half_count]
set tap_nets {}
foreach tap $taps side {west west east east} {
  lassign $tap lane x
  set from [expr {$side eq "west" ? $west : $east}]
  set mid_x [expr {$side eq "west" ? $west_x : $east_x}]
  dict set tap_nets $lane [trunk_run clk_core_leg_$lane $from $mid_x $band_y $x $tap_y $leg_count clk_core_tap_$lane]
}

# Each sink moves to the nearest tap along the band, a lane's own pin always to its own. The centre datapath
# shares the two middle taps, because the tree builder delays the top's flops below a tap by the lane's own
# insertion, and a tap without a lane was clocked about 1.1 ns ahead of the others.
foreach pin $sinks {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] eq "lal_lane"} {
    set net [dict get $tap_nets [$inst getName]]
  } else {
    lassign [point $pin] x y
    set net ""
    set best 1e12
    foreach tap $taps {
      lassign $tap lane tap_x
      if {abs($x - $tap_x) < $best} {
        set best [expr {abs($x - $tap_x)}]
        set net [dict get $tap_nets $lane]
      }
    }
  }
  $pin disconnect
  $pin connect $net
}

# Clock gates hang one level above the taps. The tree builder would clock a gate like a register below its
# tap and then add the gate and its own tree on top, about 1.1 ns late, so each group of up to eight gates
# gets a feed buffer from the net ahead of the tap's last leg buffer, placed among its gates.
set gate_feeds {}
dict for {lane tap_net} $tap_nets {
  set gates {}
  foreach pin [$tap_net getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates [list $pin {*}[point $pin]]
    }
  }
  if {[llength $gates] == 0} {
    continue
  }
  set upstream ""
  foreach pin [$tap_net getITerms] {
    if {[$pin isOutputSignal]} {
      set upstream [[[$pin getInst] findITerm A] getNet]
    }
  }
  set gates [lsort -real -index 1 $gates]
  for {set first 0} {$first < [llength $gates]} {incr first 8} {
    set group [lrange $gates $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap gate $group {lindex $gate 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap gate $group {lindex $gate 2}]] / [llength $group]}]
    set feed [trunk_buffer clk_core_gate_feed_${lane}_[expr {$first / 8}] $upstream $x $y]
    foreach gate $group {
      set pin [lindex $gate 0]
      $pin disconnect
      $pin connect $feed
    }
    lappend gate_feeds $feed
  }
}
utl::info FLW 913 "clock gate feeds: [llength $gate_feeds]"

set ::clock_tap_nets [dict values $tap_nets]
foreach net $::clock_tap_nets {
  utl::info FLW 911 "[$net getName]: [expr {[llength [$net getITerms]] - 1}] sinks"
}
