# One corner's Liberty view of the lane for the top, in a session with that
# corner alone: with several loaded, every view would take the slow
# clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [file exists $::env(VIEW_SPEF)] } {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEW_LIB)
