# Top chains: scan_in[8] to scan_out[8] on clk_core and scan_in[9] to scan_out[9] on hclk; the lanes' chains
# pass through the lane pins. Each chain is a loop east through the upper half of its flops and back west
# through the lower half, opened beside the scan pins, so both of its ends lie near them.
set block [ord::get_db_block]

# every pin is fixed, so the flow skipped its first placement; one is made here, because the chains follow it
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# the port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_output {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# units in 20 um columns, up one column and down the next
proc serpentine {units eastward} {
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    lappend keyed [list [expr {int($x / 20.0)}] $y $unit]
  }
  set columns [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {!$eastward} {
    set columns [lreverse $columns]
  }
  set order {}
  set upward 1
  foreach column $columns {
    set members [lsearch -all -inline -index 0 -integer $keyed $column]
    set members [lsort -real -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    lappend order {*}[lmap entry $members {lindex $entry 2}]
    set upward [expr {!$upward}]
  }
  return $order
}

# a synchronizer's first stage travels with the flop it feeds, so it feeds nothing else and no chain ends on it
set seconds {}
set pairs {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {![string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} continue
  set loads {}
  foreach pin [[flop_output $inst] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    utl::error FLW 904 "synchronizer stage [$inst getName] does not feed exactly one flop"
  }
  set second [[lindex $loads 0] getInst]
  dict set pairs $inst $second
  lappend seconds $second
}

set units {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $inst in $seconds} continue
  set unit [list $inst]
  if {[dict exists $pairs $inst]} {
    lappend unit [dict get $pairs $inst]
  }
  dict lappend units [clock_source [[$inst findITerm CLK] getNet]] $unit
}

set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {clock chain} {clk_core 8 hclk 9} {
  if {![dict exists $units $clock]} {
    utl::error FLW 905 "no scan flop on $clock"
  }
  set members [dict get $units $clock]
  dict unset units $clock

  set heights [lsort -real [lmap unit $members {lindex [centre [lindex $unit 0]] 1}]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set upper {}
  set lower {}
  foreach unit $members {
    if {[lindex [centre [lindex $unit 0]] 1] >= $middle} {
      lappend upper $unit
    } else {
      lappend lower $unit
    }
  }
  set loop [concat [serpentine $upper 1] [serpentine $lower 0]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set pin_box [$scan_in getBBox]
  set pin_x [ord::dbu_to_microns [$pin_box xMin]]
  set pin_y [ord::dbu_to_microns [$pin_box yMin]]
  set nearest 0
  set best 1e12
  for {set index 0} {$index < [llength $loop]} {incr index} {
    lassign [centre [lindex $loop $index 0]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set order [concat {*}[lrange $loop $nearest end] {*}[lrange $loop 0 [expr {$nearest - 1}]]]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $net
    set net [flop_output $flop]
  }

  # the netlist ties the scan output low; its driver goes once nothing else reads it
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }

  utl::info FLW 906 "scan chain $chain on $clock: [llength $order] flops"
  puts $chain_report "chain $chain clock $clock in [$scan_in getName] out [$scan_out getName] flops [llength $order]"
  foreach flop $order {
    puts $chain_report "  [$flop getName]"
  }
}
close $chain_report

if {[dict size $units]} {
  utl::error FLW 907 "scan flops on no top chain, clocked from: [dict keys $units]"
}
