# worst and total negative slack by launch and capture clock, at each corner, of one
# saved stage, with placement parasitics unless REPORT_PARASITICS names global_routing
define_corners {*}$::env(REPORT_CORNERS)
foreach corner $::env(REPORT_CORNERS) {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) eq "global_routing" } {
  # the saved database holds no global routes, so an empty incremental pass makes them again
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

foreach corner $::env(REPORT_CORNERS) {
  foreach delay {max min} {
    set groups [dict create]
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      set group [expr { $launch eq "" ? "none" : [get_name $launch] }]>[expr { $capture eq "" ? "none" : [get_name $capture] }]
      dict lappend groups $group [get_property $path slack]
    }
    dict for {group slacks} $groups {
      set worst [tcl::mathfunc::min {*}$slacks]
      set total 0.0
      set failing 0
      foreach slack $slacks {
        if { $slack < 0 } {
          set total [expr { $total + $slack }]
          incr failing
        }
      }
      puts [format "%-6s %-4s %-20s worst %8.3f total %9.3f failing %5d of %6d" $corner $delay $group $worst $total $failing [llength $slacks]]
    }
  }
}

report_checks -corner [lindex $::env(REPORT_CORNERS) 0] -path_delay max -group_path_count 3 -fields {slew cap fanout}
