# SerDes pins on the south edge under the receive logic, in bus order at a
# pitch of ten tracks with rxclk at the middle, so that the top's strip
# buffers below them sit side by side. Everything on clk_core and test goes
# to the north edge toward the top band, clk_core at its middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set north [expr { [$die yMax] / double($dbu) }]
set layer $::env(IO_PLACER_V)
set pitch 4.8

set south {rx_lock}
for { set bit 0 } { $bit < 20 } { incr bit } {
  lappend south "rx_data\[$bit\]"
}
lappend south rxclk
for { set bit 20 } { $bit < 40 } { incr bit } {
  lappend south "rx_data\[$bit\]"
}
set first [expr { $middle - [lsearch $south rxclk] * $pitch }]
set index 0
foreach pin $south {
  place_pin -pin_name $pin -layer $layer -location [list [expr { $first + $index * $pitch }] 0] -force_to_die_boundary
  incr index
}
place_pin -pin_name clk_core -layer $layer -location [list $middle $north] -force_to_die_boundary

set north_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if { $name ni $south && $name ne "clk_core" } {
    lappend north_pins $name
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:*

# The ends of the TopMetal1 stripes and their via stacks reach past the outline, and the top keeps its wires
# off them, so no north pin lies within half a micron of a stripe.
set margin 0.5
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDX] > [$box getDY] } {
        continue
      }
      set x0 [expr { [$box xMin] / double($dbu) - $margin }]
      set x1 [expr { [$box xMax] / double($dbu) + $margin }]
      lappend ::env(PLACE_PINS_ARGS) -exclude [format "top:%.2f-%.2f" $x0 $x1]
    }
  }
}
