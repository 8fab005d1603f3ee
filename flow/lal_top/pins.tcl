proc place_edge_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

# serdes pins straight under the lane pins they feed, so each strip buffer sits on its wire
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lal_lane"} continue
  set lane_bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    if {[ord::dbu_to_microns [$box yMin]] > $lane_bottom + 5.0} continue
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach bterm [$net getBTerms] {
      place_edge_pin [$bterm getName] Metal2 $x 0.0
    }
  }
}

# packet bus, centred on the north edge, byte lanes west to east with the handshake in the middle
set bus_pins {}
for {set byte 0} {$byte < 32} {incr byte} {
  if {$byte == 16} {
    lappend bus_pins pkt_valid pkt_sop pkt_eop pkt_ready
  }
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend bus_pins "pkt_data\[$bit\]"
  }
  lappend bus_pins "pkt_be\[$byte\]"
}
set bus_pitch 2.0
set bus_centre [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set bus_west [expr {$bus_centre - $bus_pitch * ([llength $bus_pins] - 1) / 2.0}]
set x $bus_west
foreach name $bus_pins {
  place_edge_pin $name Metal2 $x $die_top
  set x [expr {$x + $bus_pitch}]
}

# test pins on the north edge, west of the bus
set test_pins {scan_en test_mode}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {$bus_west - 40.0 - $bus_pitch * [llength $test_pins]}]
foreach name $test_pins {
  place_edge_pin $name Metal2 $x $die_top
  set x [expr {$x + $bus_pitch}]
}

# ahb-lite on the west edge of the band, top down, with hclk and hresetn between the inputs and the outputs
set ahb_pins [concat hsel [bus_bits htrans 2] hwrite [bus_bits hsize 3] hready [bus_bits haddr 12] [bus_bits hwdata 32] \
  hclk hresetn hreadyout hresp [bus_bits hrdata 32] irq]
set ahb_pitch 1.68
set y [expr {$die_top - 6.0}]
foreach name $ahb_pins {
  place_edge_pin $name Metal3 0.0 $y
  set y [expr {$y - $ahb_pitch}]
}

# core clock at the southwest corner, core reset just above it
place_edge_pin clk_core Metal3 0.0 3.78
place_edge_pin rst_n Metal3 0.0 9.66

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 902 "ports without a place: $unplaced"
}
