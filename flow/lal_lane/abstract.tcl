read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# edge rails
# The Metal1 rails on the north and south edges are shared with the top's
# abutting rows, so they become supply pins and leave the obstruction. Their
# via stacks reach up to 0.63 um past the outline, which the obstruction no
# longer shows, so the top keeps its own wires off that strip.
set rails {}
set rail_depth 0.0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "Metal1" } {
        continue
      }
      set y0 [ord::dbu_to_microns [$box yMin]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if { $y0 < 0 || $y1 > $height } {
        set x0 [expr { max(0.0, [ord::dbu_to_microns [$box xMin]]) }]
        set x1 [expr { min($width, [ord::dbu_to_microns [$box xMax]]) }]
        set inside [list $x0 [expr { max(0.0, $y0) }] $x1 [expr { min($height, $y1) }]]
        dict lappend rails [$net getName] $inside
        set rail_depth [expr { max($rail_depth, [lindex $inside 3] - [lindex $inside 1]) }]
      }
    }
  }
}
if { [dict size $rails] == 0 } {
  utl::error FLW 860 "no Metal1 rail on the lane's north or south edge"
}

# The top's cells in the rows next to the lane put their own rail pins on the shared rails, so the Metal1
# obstruction keeps the wide-metal spacing of Metal1 from the rails as well. The top routes no signal on
# Metal1, so nothing else can use that gap.
set rail_spacing 0.60

set draft $::env(VIEW_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft

# every shape clipped to the outline, the Metal1 obstruction also off the edge rails
proc clip { rect floor ceiling } {
  lassign $rect x0 y0 x1 y1
  set x0 [expr { max($x0, 0.0) }]
  set x1 [expr { min($x1, $::width) }]
  set y0 [expr { max($y0, $floor) }]
  set y1 [expr { min($y1, $ceiling) }]
  if { $x1 <= $x0 || $y1 <= $y0 } {
    return ""
  }
  return [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
}

# signal pins, each with a notch in its layer's obstruction, so that the top can reach the pin without
# touching the obstruction; the notch keeps a gap of one Metal4 spacing around the pin
set gap 0.22
set notches [dict create]
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x0 [expr { [ord::dbu_to_microns [$box xMin]] - $gap }]
      set x1 [expr { [ord::dbu_to_microns [$box xMax]] + $gap }]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if { $y0 <= 0.0 } {
        dict lappend notches [[$box getTechLayer] getName] [list $x0 0.0 $x1 [expr { $y1 + $gap }]]
      } elseif { $y1 >= $height } {
        dict lappend notches [[$box getTechLayer] getName] [list $x0 [expr { $y0 - $gap }] $x1 $height]
      } else {
        utl::error FLW 862 "pin [$port getName] lies on neither the north nor the south edge"
      }
    }
  }
}

# one obstruction rectangle less the notches that reach into it from its north and south edges
proc notched { rect cuts } {
  lassign $rect x0 y0 x1 y1
  set south_depth 0.0
  set north_depth 0.0
  set south {}
  set north {}
  foreach cut $cuts {
    lassign $cut cx0 cy0 cx1 cy1
    if { $cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1 } {
      continue
    }
    if { $cy0 <= $y0 } {
      lappend south $cut
      set south_depth [expr { max($south_depth, $cy1 - $y0) }]
    } else {
      lappend north $cut
      set north_depth [expr { max($north_depth, $y1 - $cy0) }]
    }
  }
  set pieces [list [list $x0 [expr { $y0 + $south_depth }] $x1 [expr { $y1 - $north_depth }]]]
  foreach {side cuts depth} [list south $south $south_depth north $north $north_depth] {
    if { $depth == 0.0 } {
      continue
    }
    set band_y0 [expr { $side eq "south" ? $y0 : $y1 - $depth }]
    set band_y1 [expr { $side eq "south" ? $y0 + $depth : $y1 }]
    set left $x0
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut cx0 cy0 cx1 cy1
      if { $cx0 > $left } {
        lappend pieces [list $left $band_y0 $cx0 $band_y1]
      }
      if { $side eq "south" && $cy1 < $band_y1 } {
        lappend pieces [list [expr { max($cx0, $x0) }] $cy1 [expr { min($cx1, $x1) }] $band_y1]
      }
      if { $side eq "north" && $cy0 > $band_y0 } {
        lappend pieces [list [expr { max($cx0, $x0) }] $band_y0 [expr { min($cx1, $x1) }] $cy0]
      }
      set left [expr { max($left, $cx1) }]
    }
    if { $left < $x1 } {
      lappend pieces [list $left $band_y0 $x1 $band_y1]
    }
  }
  return $pieces
}

set input [open $draft]
set output [open $::env(VIEW_LEF) w]
set pin ""
set layer ""
set in_obstruction 0
while { [gets $input line] >= 0 } {
  if { [regexp {^  PIN (\S+)} $line -> pin] } {
  } elseif { [regexp {^  OBS} $line] } {
    set in_obstruction 1
  } elseif { [regexp {^\s+LAYER (\S+)} $line -> layer] } {
  } elseif { [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1] } {
    set floor 0.0
    set ceiling $height
    if { $in_obstruction && $layer eq "Metal1" } {
      set floor [expr { $rail_depth + $rail_spacing }]
      set ceiling [expr { $height - $rail_depth - $rail_spacing }]
    }
    set clipped [clip [list $x0 $y0 $x1 $y1] $floor $ceiling]
    if { $clipped eq "" } {
      continue
    }
    set pieces [list $clipped]
    if { $in_obstruction && [dict exists $notches $layer] } {
      set pieces [notched $clipped [dict get $notches $layer]]
    }
    foreach piece $pieces {
      puts $output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
    }
    continue
  } elseif { [regexp {^  END (\S+)} $line -> name] && $name eq $pin && [dict exists $rails $pin] } {
    puts $output "    PORT"
    puts $output "      LAYER Metal1 ;"
    foreach rail [dict get $rails $pin] {
      puts $output [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$rail]
    }
    puts $output "    END"
  } elseif { [regexp {^  END\s*$} $line] } {
    set in_obstruction 0
  }
  puts $output $line
}
close $input
close $output
file delete $draft
set cut 0
dict for {layer boxes} $notches {
  incr cut [llength $boxes]
}
utl::info FLW 861 "edge rails as pins: [dict keys $rails], obstruction clipped to $width x $height, $cut pin notches"
