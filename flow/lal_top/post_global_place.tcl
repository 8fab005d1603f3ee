source $::env(LAL_TOP_FLOW)/strip_clocks.tcl

# spares in the band alone: none in the channels or the port strip, and no halo at the lane edges
set ::spare_floor 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "lal_lane" } {
    set ::spare_floor [expr { max($::spare_floor, [ord::dbu_to_microns [[$inst getBBox] yMax]]) }]
  }
}
set ::spare_halo 0.0
source $::env(COMMON_DIR)/spares.tcl
