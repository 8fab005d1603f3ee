# The placed block must be legal, fully powered and fully constrained.
check_placement -verbose

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    utl::error FLW 850 "macro $name is not fixed"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    utl::error FLW 851 "macro $name is rotated ([$inst getOrient]), so its supply pins no longer run upright"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    utl::error FLW 852 "macro $name lies outside the die"
  }
  foreach other $macros {
    set near [$other getBBox]
    if { [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax] } {
      utl::error FLW 853 "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

source $::env(COMMON_DIR)/check_supplies.tcl

# constraint gaps, by the router's own report
source $::env(CONSTRAINT_CHECK_TCL)
