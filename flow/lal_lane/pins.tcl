# SerDes pins on the south edge under the receive logic, everything on
# clk_core and test on the north edge toward the top band. Both clocks
# enter at the middle of their edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set north [expr { [$die yMax] / double($dbu) }]

place_pin -pin_name rxclk -layer $::env(IO_PLACER_V) -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) -location [list $middle $north] -force_to_die_boundary

set south_pins {}
set north_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if { $name in {rxclk clk_core} } {
    continue
  }
  if { [string match rx_* $name] } {
    lappend south_pins $name
  } else {
    lappend north_pins $name
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:*
