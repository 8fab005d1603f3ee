# Functional ECO stage on a routed block (the lane or the top), driven by a change table (ECO_TABLE). Each
# line of the table is
#   gate NAME MASTER PIN=SIGNAL ...    a new cell, placed on free sites next to the logic it joins
#   spare NAME INSTANCE PIN=SIGNAL ... a placed spare cell taken into use where it stands and renamed
#                                      eco_NAME; its listed inputs leave their tie net, and an INSTANCE with
#                                      * or ? takes the nearest free spare of that name
#   reconnect REGISTER D=SIGNAL        a register's D pin moved to another signal
#   same SIGNAL SIGNAL                 two names of one net
# where a SIGNAL is port:NAME, q:REGISTER, qn:REGISTER, d:REGISTER (the D net of the routed layout) or a
# new net named eco<N>_<name>. The stage connects the cells, moves none, reroutes only the touched nets in
# one router session, and stops on a slew, load, fanout, placement or timing miss at a touched pin. A table
# without gate lines is a metal-only ECO: then no cell may be added, removed or moved, fill included.
set started [clock milliseconds]
set report_lines {}
proc note {line} {
  lappend ::report_lines $line
  puts $line
}

# released block
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT_ODB)
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set db [ord::get_db]
set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)
proc fill_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::fill_masters} { incr count }
  }
  return $count
}
set released_fill [fill_count]

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set released_cells [cell_places]

# timing of the released layout
proc endpoint_slacks {pins corner delay} {
  set slacks {}
  foreach path [find_timing_paths -to $pins -corner $corner -path_delay $delay -group_path_count 1000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc timing_summary {label pins} {
  set worst_changed {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set design [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay $delay] {
        get_property $path slack
      }]]
      set slacks [endpoint_slacks $pins $corner $delay]
      if {[llength $slacks] != [llength $pins]} {
        error "ECO: $label, $corner $delay: [llength $slacks] of [llength $pins] changed D pins are timed"
      }
      set worst [tcl::mathfunc::min {*}$slacks]
      lappend worst_changed $worst
      note [format "%-6s %-4s %-3s worst slack %7.3f in the design, %7.3f at the changed D pins" \
              $label $corner $delay $design $worst]
    }
  }
  return [tcl::mathfunc::min {*}$worst_changed]
}

# change table
set gates {}
set spare_lines {}
set reconnects {}
set same_signals {}
set table [open $::env(ECO_TABLE)]
set line_number 0
while {[gets $table line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} continue
  set kind [lindex $words 0]
  if {$kind in {gate spare} && [llength $words] >= 4} {
    set pins {}
    foreach word [lrange $words 3 end] {
      if {![regexp {^([^=]+)=(.+)$} $word -> pin signal]} {
        error "ECO table line $line_number: $word is no PIN=SIGNAL"
      }
      lappend pins $pin $signal
    }
    if {$kind eq "gate"} {
      lappend gates [list [lindex $words 1] [lindex $words 2] $pins]
    } else {
      lappend spare_lines [list [lindex $words 1] [lindex $words 2] $pins]
    }
  } elseif {$kind eq "reconnect" && [llength $words] == 3 && [regexp {^D=(.+)$} [lindex $words 2] -> signal]} {
    lappend reconnects [list [lindex $words 1] D $signal]
  } elseif {$kind eq "same" && [llength $words] == 3} {
    lappend same_signals [lrange $words 1 2]
  } else {
    error "ECO table line $line_number not understood: $line"
  }
}
close $table

# registers by name, and the buffers behind the input ports
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  regsub {\$.*} [string map {\\ ""} [$inst getName]] "" base
  dict lappend registers $base $inst
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "ECO: no single register named $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName] has no net on pin $pin"
  }
  return [$iterm getNet]
}

proc port_buffer_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    error "ECO: no input port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "ECO: port $port drives [llength $loads] pins, not one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set outputs {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  if {![string match *buf* [[$buffer getMaster] getName]] || [llength $outputs] != 1} {
    error "ECO: port $port feeds [[$buffer getMaster] getName], not a buffer"
  }
  return [[lindex $outputs 0] getNet]
}

proc inverter_net {net} {
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match *inv* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [llength [[$output getNet] getITerms]]
    if {$best eq "" || $loads < $best_loads} {
      set best [$output getNet]
      set best_loads $loads
    }
  }
  if {$best eq ""} {
    error "ECO: no inverter on [$net getName]"
  }
  return $best
}

# every signal is found before anything changes, so d: names the D net of the released layout
set signal_nets [dict create]
set new_nets {}
proc resolve {signal} {
  if {[dict exists $::signal_nets $signal]} return
  switch -regexp -matchvar parts -- $signal {
    {^port:(.+)$} { set net [port_buffer_net [lindex $parts 1]] }
    {^q:(.+)$}    { set net [pin_net [register [lindex $parts 1]] Q] }
    {^qn:(.+)$}   { set net [inverter_net [pin_net [register [lindex $parts 1]] Q]] }
    {^d:(.+)$}    { set net [pin_net [register [lindex $parts 1]] D] }
    {^eco[0-9]*_\w+$} {
      if {[$::block findNet $signal] ne "NULL"} {
        error "ECO: net $signal is already in the design"
      }
      lappend ::new_nets $signal
      set net ""
    }
    default { error "ECO: signal $signal not understood" }
  }
  dict set ::signal_nets $signal $net
}

foreach gate $gates {
  foreach {pin signal} [lindex $gate 2] {
    resolve $signal
  }
}
foreach line $spare_lines {
  foreach {pin signal} [lindex $line 2] {
    resolve $signal
  }
}
foreach change $reconnects {
  register [lindex $change 0]
  resolve [lindex $change 2]
}
foreach pair $same_signals {
  foreach signal $pair {
    resolve $signal
  }
  lassign $pair first second
  if {[dict get $signal_nets $first] ne [dict get $signal_nets $second]} {
    error "ECO: $first and $second are different nets"
  }
}

# spares: free means every input on a tie net and the output open
proc tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match *tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc spare_fault {inst} {
  if {![string match spare_* [$inst getName]]} {
    return "is not a spare"
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        return "is not a free spare: its output drives [[$iterm getNet] getName]"
      }
    } elseif {![tie_net [$iterm getNet]]} {
      return "is not a free spare: pin [[$iterm getMTerm] getName] is not tied"
    }
  }
  if {$outputs == 0} {
    return "is not a spare: it has no output"
  }
  return ""
}

proc net_centers {net} {
  lmap iterm [$net getITerms] { inst_center [$iterm getInst] }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A spare named by a pattern is chosen next to what its line joins: the pins of the old nets, and for a new
# net the registers moved onto it and the spares already chosen on it.
set spare_uses {}
set spare_taken {}
foreach line $spare_lines {
  lassign $line label name pins
  set anchors {}
  foreach {pin signal} $pins {
    set net [dict get $signal_nets $signal]
    if {$net ne ""} {
      lappend anchors {*}[net_centers $net]
      continue
    }
    foreach change $reconnects {
      if {[lindex $change 2] eq $signal} { lappend anchors [inst_center [register [lindex $change 0]]] }
    }
    foreach use $spare_uses {
      if {$signal in [dict values [lindex $use 2]]} { lappend anchors [inst_center [lindex $use 1]] }
    }
  }
  if {[string first * $name] >= 0 || [string first ? $name] >= 0} {
    if {[llength $anchors] == 0} {
      error "ECO: spare $label joins nothing placed, so $name has no place to be chosen by"
    }
    lassign [centroid $anchors] tx ty
    set inst ""
    foreach candidate [$block getInsts] {
      if {![string match $name [$candidate getName]] || $candidate in $spare_taken || [spare_fault $candidate] ne ""} continue
      lassign [inst_center $candidate] x y
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$inst eq "" || $distance < $best} {
        set inst $candidate
        set best $distance
      }
    }
    if {$inst eq ""} {
      error "ECO: spare $label: no free spare matches $name"
    }
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: spare $label: no instance $name"
    }
    if {$inst in $spare_taken} {
      error "ECO: spare $label: $name is already used by an earlier line"
    }
    set fault [spare_fault $inst]
    if {$fault ne ""} {
      error "ECO: spare $label: $name $fault"
    }
  }
  set listed {}
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] ne "SIGNAL" || $pin in $listed} {
      error "ECO: spare $label: [$inst getName] ([[$inst getMaster] getName]) has no signal pin $pin, or it is listed twice"
    }
    lappend listed $pin
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getName] ni $listed} {
      error "ECO: spare $label: output [[$iterm getMTerm] getName] of [$inst getName] is not in the table"
    }
  }
  if {[$block findInst eco_$label] ne "NULL" || "eco_$label" in [lmap use $spare_uses {string cat eco_ [lindex $use 0]}]} {
    error "ECO: spare $label: an instance eco_$label is already in the design or the table"
  }
  lappend spare_taken $inst
  lappend spare_uses [list $label $inst $pins]
}

# supply nets, as a register has them
set sample [register [lindex $reconnects 0 0]]
set supply [dict create]
foreach iterm [$sample getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    dict set supply [$iterm getSigType] [$iterm getNet]
  }
}

# endpoints of the change, timed on the released wires
set endpoint_names [lmap change $reconnects {string cat [[register [lindex $change 0]] getName] / [lindex $change 1]}]
set endpoints [get_pins $endpoint_names]
if {[llength $endpoints] != [llength $reconnects]} {
  error "ECO: [llength $endpoints] of [llength $reconnects] changed D pins found by the timer"
}
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set worst_before [timing_summary before $endpoints]

# incremental routing follows every change from here on
source $::env(ECO_ROUTE_LAYERS)
global_route -start_incremental

# new cells and nets
foreach name $new_nets {
  dict set signal_nets $name [odb::dbNet_create $block $name]
}
set dont_use [concat $::env(ECO_DONT_USE) $fill_masters]
set new_insts {}
foreach gate $gates {
  lassign $gate name cell pins
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} {
      error "ECO: $name uses $cell, which the flow does not use"
    }
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "ECO: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name could not be made"
  }
  set listed {}
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] ne "SIGNAL" || $pin in $listed} {
      error "ECO: $name ($cell) has no signal pin $pin, or it is listed twice"
    }
    $iterm connect [dict get $signal_nets $signal]
    lappend listed $pin
  }
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type eq "SIGNAL" && [[$iterm getMTerm] getName] ni $listed} {
      error "ECO: pin [[$iterm getMTerm] getName] of $name is not in the table"
    }
    if {$type in {POWER GROUND}} {
      $iterm connect [dict get $supply $type]
    }
  }
  lappend new_insts $inst
}

# spares into use where they stand
set touched [dict create]
set spares_used {}
set renamed [dict create]
foreach use $spare_uses {
  lassign $use label inst pins
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  # Combinational spares and tie nets are dont_touch, and the database refuses to reconnect their pins. The
  # mark is lifted for the change and set again, so that later repairs leave them alone too.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set changes {}
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      set tied [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $tied
    }
    $iterm connect [dict get $signal_nets $signal]
    lappend changes "$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $signal"
  }
  $inst setDoNotTouch $kept

  # a used spare carries function, so it loses the spare_ prefix by which scripts pass over idle spares
  set spare_name [$inst getName]
  if {![$inst rename eco_$label]} {
    error "ECO: spare $label: $spare_name could not be renamed eco_$label"
  }
  dict set renamed eco_$label $spare_name
  lappend spares_used [format "%-20s %-18s %-20s %-16s %s" $label $spare_name [$inst getName] \
                         [[$inst getMaster] getName] [join $changes ", "]]
}

# D pins onto the new logic
set reconnected {}
foreach change $reconnects {
  lassign $change name pin signal
  set iterm [[register $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $signal_nets $signal]
  lappend reconnected "$name/$pin: [$old getName] -> $signal"
}

# each new net has one driver and a load, and each old D net still drives
foreach signal [dict keys $signal_nets] {
  set net [dict get $signal_nets $signal]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    error "ECO: $signal ([$net getName]) has $drivers drivers and $loads loads"
  }
}

# touched nets: every net of a new or used spare cell, the old D nets and tie nets among them
foreach inst [concat $new_insts $spare_taken] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}

# placement: rows, and the sites that cells other than fill hold
set row_height 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {max($row_height, [$box yMax] - [$box yMin])}]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] \
                                   [lindex [$row getOrigin] 0]]
}
set row_ys [lsort -integer [dict keys $rows]]

set taken [dict create]
set fills [dict create]
proc take {x0 y0 x1 y1 {fill ""}} {
  set first [lindex $::row_ys 0]
  set y [expr {$first + max(0, ($y0 - $first) / $::row_height) * $::row_height}]
  for {} {$y < $y1} {incr y $::row_height} {
    if {![dict exists $::rows $y] || $y + $::row_height <= $y0} continue
    if {$fill eq ""} {
      dict lappend ::taken $y [list $x0 $x1]
    } else {
      dict lappend ::fills $y [list $x0 $x1 $fill]
    }
  }
}

set new_names [lmap inst $new_insts {$inst getName}]
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_names || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] in $fill_masters} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# the routing obstructions on the pin layers lie at the lane edges; a cell under one would have no pin access
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {Metal1 Metal2}} {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Wires of other nets on the pin layers keep new cells off as well, because over a new cell the router would
# bend them, clock leaves too, to reach its pins, and only the touched nets may change.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in {Metal1 Metal2}} {
      take [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
foreach box $keep_out {
  take {*}$box
}

proc free_gaps {y x0 x1} {
  set gaps {}
  set from $x0
  set held [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
  foreach span [lsort -integer -index 0 $held] {
    lassign $span s0 s1
    if {$s1 <= $from || $s0 >= $x1} continue
    if {$s0 > $from} { lappend gaps [list $from $s0] }
    set from [expr {max($from, $s1)}]
  }
  if {$from < $x1} { lappend gaps [list $from $x1] }
  return $gaps
}

proc legal_spot {width tx ty} {
  set best ""
  set best_cost inf
  foreach y [lsort -command [list apply {{ty a b} {
      expr {abs($a - $ty) < abs($b - $ty) ? -1 : abs($a - $ty) > abs($b - $ty) ? 1 : 0}
    }} [expr {$ty - $::row_height / 2}]] $::row_ys] {
    set dy [expr {abs($y + $::row_height / 2 - $ty)}]
    if {$dy >= $best_cost} break
    foreach segment [dict get $::rows $y] {
      lassign $segment x0 x1 orient site origin
      foreach gap [free_gaps $y $x0 $x1] {
        lassign $gap g0 g1
        set first [expr {$origin + int(ceil(double($g0 - $origin) / $site)) * $site}]
        set last [expr {$origin + int(floor(double($g1 - $width - $origin) / $site)) * $site}]
        if {$last < $first} continue
        set x [expr {$origin + round(double($tx - $width / 2 - $origin) / $site) * $site}]
        set x [expr {min(max($x, $first), $last)}]
        set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y $orient]
        }
      }
    }
  }
  return $best
}

# target of each new cell: the centroid of the pins that it connects, with the other new cells where they
# are expected to land
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_insts {
  set fixed {}
  set linked {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set output [expr {[$iterm getIoType] eq "OUTPUT"}]
    foreach other [[$iterm getNet] getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      # an input reaches its driver, an output its loads
      if {$output == ([$other getIoType] eq "OUTPUT")} continue
      if {[$other_inst getName] in $new_names} {
        lappend linked $other_inst
      } else {
        lappend fixed [inst_center $other_inst]
      }
    }
  }
  dict set anchors $inst $fixed
  dict set neighbours $inst $linked
}
set targets [dict create]
set all_anchors [concat {*}[dict values $anchors]]
foreach inst $new_insts {
  set points [dict get $anchors $inst]
  dict set targets $inst [centroid [expr {[llength $points] ? $points : $all_anchors}]]
}
for {set round 0} {$round < 20} {incr round} {
  set moved [dict create]
  foreach inst $new_insts {
    set points [concat [dict get $anchors $inst] [lmap other [dict get $neighbours $inst] {dict get $targets $other}]]
    dict set moved $inst [centroid $points]
  }
  set targets $moved
}

# each cell goes to the nearest free sites in a row, where only fill cells stand
set removed_fills 0
set placed {}
foreach inst $new_insts {
  set width [[$inst getMaster] getWidth]
  lassign [dict get $targets $inst] tx ty
  set spot [legal_spot $width $tx $ty]
  if {$spot eq ""} {
    error "ECO: no free sites for [$inst getName]"
  }
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x1 [expr {$x + $width}]
  set kept {}
  foreach fill [expr {[dict exists $fills $y] ? [dict get $fills $y] : {}}] {
    lassign $fill f0 f1 fill_inst
    if {$f0 < $x1 && $f1 > $x} {
      odb::dbInst_destroy $fill_inst
      incr removed_fills
    } else {
      lappend kept $fill
    }
  }
  dict set fills $y $kept
  take $x $y $x1 [expr {$y + $row_height}]
  lappend placed [format "%-28s %-16s %9.3f %9.3f %-3s %6.1f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient \
    [expr {(abs($x + $width / 2 - $tx) + abs($y + $row_height / 2 - $ty)) / 1000.0}]]
}

# placement checks: in the core, in a row, off the lanes, blockages and every other cell but fill
set core [$block getCoreArea]
set new_boxes [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "ECO: [$inst getName] lies outside the core"
  }
  set in_row 0
  foreach segment [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
    if {[$box xMin] >= [lindex $segment 0] && [$box xMax] <= [lindex $segment 1]} { set in_row 1 }
  }
  if {!$in_row || [$box yMax] - [$box yMin] != $row_height} {
    error "ECO: [$inst getName] lies on no row"
  }
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set overlaps 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set y [$box yMin]
  foreach row_y [expr {[$box yMax] - $y == $row_height ? [list $y] : [dict keys $new_boxes]}] {
    if {$row_y >= [$box yMax] || $row_y + $row_height <= $y || ![dict exists $new_boxes $row_y]} continue
    foreach span [dict get $new_boxes $row_y] {
      lassign $span x0 x1 name
      if {$name eq [$inst getName]} continue
      if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
        puts "ECO: $name overlaps [$inst getName] ([[$inst getMaster] getName])"
        incr overlaps
      }
    }
  }
}
foreach box $keep_out {
  lassign $box k0 l0 k1 l1
  dict for {y spans} $new_boxes {
    foreach span $spans {
      lassign $span x0 x1 name
      if {$x0 < $k1 && $x1 > $k0 && $y < $l1 && $y + $row_height > $l0} {
        puts "ECO: $name lies on a blockage"
        incr overlaps
      }
    }
  }
}
if {$overlaps} {
  error "ECO: $overlaps overlaps of new cells"
}

global_route -end_incremental

# wires of the touched nets go, and the router draws them again
set wire_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $touched [$net getName]]} {
    dict set wire_before [$net getName] [list [$wire getLength] [$wire count]]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The router's check counts the rails of fill cells that end on a lane's edge as shorts (510 on the top of
# Release 1.1), so the route runs without fill, as the flow's route stage does, and the fill goes back afterwards.
set other_cells [expr {[llength [$block getInsts]] - [fill_count]}]
set fill_before_route {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    lappend fill_before_route [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
                                 [$inst getPlacementStatus] [$inst getSourceType]]
  }
}
remove_fillers
if {[fill_count] != 0 || [llength [$block getInsts]] != $other_cells} {
  error "ECO: removing the fill took other cells or left fill"
}

set drc_report $::env(ECO_REPORTS)/5_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

proc violation_count {file} {
  if {![file exists $file]} {
    error "ECO: router report $file is missing"
  }
  set count 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $handle
  if {$count == 0 && [file size $file] > 0} {
    error "ECO: router report $file holds lines that are no violation"
  }
  return $count
}
set violations [violation_count $drc_report]
detailed_route -check_only -output_drc $::env(ECO_REPORTS)/5_eco_drc_check.rpt
set check_violations [violation_count $::env(ECO_REPORTS)/5_eco_drc_check.rpt]

# a tie net whose last load left has nothing to route
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set moved_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wire_before $name]} continue
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? {0 0} : [list [$wire getLength] [$wire count]]}]
  if {$now ne [dict get $wire_before $name]} { lappend moved_nets $name }
}

# slew and load on the touched nets, and slack at the changed D pins, on the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set limit_faults {}
dict for {name net} $touched {
  foreach corner {slow fast} {
    set file $::env(ECO_REPORTS)/limits.tmp
    report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets $name] \
      -corner $corner -digits 3 > $file
    set text [string trim [read [set handle [open $file]]]]
    close $handle
    file delete $file
    if {[string match *VIOLATED* $text]} {
      lappend limit_faults "$name ($corner): $text"
    }
  }
}
set worst_after [timing_summary after $endpoints]

# fill again: the released fill cells where they stood, and fill in the gaps beside any new cells
foreach fill $fill_before_route {
  lassign $fill name master x y orient status source
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setSourceType $source
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      $iterm connect [dict get $supply [$iterm getSigType]]
    }
  }
}
set metal_only [expr {[llength $gates] == 0}]
if {!$metal_only} {
  filler_placement $fill_masters
}
set fill_after [fill_count]
if {[llength [$block getInsts]] - $fill_after != $other_cells} {
  error "ECO: fill placement changed cells other than fill"
}

# cells against the released layout, fill included
set final_cells [cell_places]
set cells_added {}
set cells_moved {}
dict for {name place} $final_cells {
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  if {![dict exists $released_cells $name]} {
    lappend cells_added $name
  } elseif {[dict get $released_cells $name] ne $place} {
    lappend cells_moved $name
  }
}
set cells_removed {}
set spare_names [dict values $renamed]
foreach name [dict keys $released_cells] {
  if {![dict exists $final_cells $name] && $name ni $spare_names} { lappend cells_removed $name }
}
set cell_faults [expr {$metal_only && [llength $cells_added] + [llength $cells_removed] + [llength $cells_moved] > 0}]

set placement_report $::env(ECO_REPORTS)/5_eco_placement.rpt
file delete $placement_report
check_placement -verbose -report_file_name $placement_report
set placement_faults [expr {[file exists $placement_report] ? [file size $placement_report] : 0}]

write_db $::env(ECO_OUTPUT_ODB)

# report
set cell_counts [dict create]
foreach inst $new_insts {
  dict incr cell_counts [[$inst getMaster] getName]
}
if {$metal_only} {
  note "metal-only ECO: no gate line, so no cell may be added, removed or moved, fill included"
}
note "cells added: [llength $new_insts]"
dict for {cell count} $cell_counts {
  note [format "  %-18s %3d" $cell $count]
}
note "spares used: [llength $spares_used]"
foreach line $spares_used {
  note "  $line"
}
note "D pins reconnected: [llength $reconnected]"
foreach line $reconnected {
  note "  $line"
}
if {!$metal_only} {
  note "fill cells removed under the new cells: $removed_fills"
}
note "fill cells: $released_fill in the released layout, [llength $fill_before_route] put back after the route, which ran without them, $fill_after at the end[expr {$metal_only ? "" : " of filler_placement"}]"
note "cells against the released layout, fill included: [llength $cells_added] added, [llength $cells_removed] removed, [llength $cells_moved] moved or resized"
foreach {kind names} [list added $cells_added removed $cells_removed moved $cells_moved] {
  if {[llength $names]} {
    note "  $kind: [lrange $names 0 19][expr {[llength $names] > 20 ? " ..." : ""}]"
  }
}
if {!$metal_only} {
  note "cells placed:"
  foreach line $placed {
    note "  $line"
  }
}
note "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  note "  $name"
}
note "other nets whose wires the router changed: [llength $moved_nets] [lrange $moved_nets 0 19]"
note "touched nets left without wire: [llength $unrouted] $unrouted"
note "router violations: $violations at the end of the route, $check_violations on a check of the whole layout"
note "limit violations on touched nets: [llength $limit_faults]"
foreach line $limit_faults {
  note "  $line"
}
note "check_placement faults: [expr {$placement_faults ? "see 5_eco_placement.rpt" : 0}]"
note [format "wall time of the stage: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
set handle [open $::env(ECO_REPORTS)/eco.txt w]
puts $handle [join $report_lines \n]
close $handle

if {$violations || $check_violations || [llength $unrouted] || [llength $moved_nets] || [llength $limit_faults] ||
    $placement_faults || $cell_faults || $worst_after < 0} {
  error "ECO: the changed layout has faults; see $::env(ECO_REPORTS)/eco.txt"
}
