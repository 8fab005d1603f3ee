# Every supply pin must sit on its net, and each net must form one grid.
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$term getNet] == "NULL" } {
      utl::warn FLW 830 "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
      incr open
    }
  }
}
if { $open } {
  utl::error FLW 831 "$open supply pins are unconnected"
}

# before placement the cells are not yet on the rails
set placed 1
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    set placed 0
    break
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { $placed } {
      check_power_grid -net [$net getName]
    } else {
      check_power_grid -net [$net getName] -floorplanning
    }
  }
}
