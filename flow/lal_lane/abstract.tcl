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
      set floor $rail_depth
      set ceiling [expr { $height - $rail_depth }]
    }
    set clipped [clip [list $x0 $y0 $x1 $y1] $floor $ceiling]
    if { $clipped ne "" } {
      puts $output "${indent}RECT  $clipped ;"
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
utl::info FLW 861 "edge rails as pins: [dict keys $rails], obstruction clipped to $width x $height"
