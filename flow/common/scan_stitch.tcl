# One chain per clock, stitched by place after the first global placement.
# The clock at position i of SCAN_CHAIN_CLOCKS takes the chain numbered at
# position i of SCAN_CHAIN_INDICES (0, 1 and so on where it is not set). A
# chain runs south through the west half of the block and back north through
# the east half, so both ends lie on the north edge beside the scan pins. A
# synchronizer's first stage is always followed by its own second stage, so
# it feeds nothing but that flop and no chain can end on it.

set block [ord::get_db_block]

# with every pin fixed the flow skips its first placement, which the chains follow
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced } {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set north [$die yMax]
set band [expr { round($::env(SCAN_BAND_HEIGHT) * $dbu) }]

# clock port behind a clock pin, through clock gates and buffers
proc clock_root { term } {
  set net [$term getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if { ![$pin isOutputSignal] } {
        continue
      }
      foreach input [[$pin getInst] getITerms] {
        if { [$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} } {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc flop_output { inst } {
  set term [$inst findITerm Q]
  set net [$term getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $term connect $net
  }
  return $net
}

# flops by clock; a first stage and its successor travel as one unit
set units [dict create]
set successors {}
set firsts [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]] } {
    set loads {}
    foreach pin [[flop_output $inst] getITerms] {
      if { [$pin isInputSignal] } {
        lappend loads $pin
      }
    }
    if { [llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" } {
      utl::error FLW 841 "synchronizer stage [$inst getName] does not feed exactly one flop"
    }
    set next [[lindex $loads 0] getInst]
    dict set firsts $inst $next
    lappend successors $next
  }
}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] || $inst in $successors } {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if { $clock ni $::env(SCAN_CHAIN_CLOCKS) } {
    utl::error FLW 840 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  set unit [list $inst]
  if { [dict exists $firsts $inst] } {
    lappend unit [dict get $firsts $inst]
  }
  lassign [$inst getLocation] x y
  set half [expr { $x < $middle ? 0 : 1 }]
  set row [expr { $half == 0 ? ($north - $y) / $band : $y / $band }]
  set across [expr { ($row + $half) % 2 == 0 ? $x : -$x }]
  dict lappend units $clock [list $half $row $across $unit]
}

# stitch from scan_in to scan_out
set indices {}
if { [info exists ::env(SCAN_CHAIN_INDICES)] } {
  set indices $::env(SCAN_CHAIN_INDICES)
} else {
  for { set index 0 } { $index < [llength $::env(SCAN_CHAIN_CLOCKS)] } { incr index } {
    lappend indices $index
  }
}
if { [llength $indices] != [llength $::env(SCAN_CHAIN_CLOCKS)] } {
  utl::error FLW 844 "SCAN_CHAIN_INDICES ($indices) does not give one chain to each of $::env(SCAN_CHAIN_CLOCKS)"
}
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach clock $::env(SCAN_CHAIN_CLOCKS) chain $indices {
  if { ![dict exists $units $clock] } {
    utl::error FLW 842 "no flop on $clock for chain $chain"
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [dict get $units $clock]]]]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  set members {}
  foreach entry $order {
    foreach inst [lindex $entry 3] {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [flop_output $inst]
      lappend members [$inst getName]
    }
  }
  set length [llength $members]

  # the RTL ties scan_out low; the last flop takes the port over
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  if { $tied != "NULL" } {
    foreach pin [$tied getITerms] {
      if { [$pin isOutputSignal] } {
        odb::dbInst_destroy [$pin getInst]
      }
    }
    $output disconnect
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
  }
  $output connect $previous
  utl::info FLW 843 "scan chain $chain on $clock: $length flops"
  puts $chain_report "chain $chain clock $clock in scan_in\[$chain\] out scan_out\[$chain\] flops $length"
  foreach name $members {
    puts $chain_report "  $name"
  }
}
close $chain_report
