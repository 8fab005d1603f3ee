# worst and total negative slack by launch and capture clock at each corner, on the extracted wires of a
# finished block; with TIMING_THROUGH also the worst paths through the cells that it names
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

foreach corner {slow fast} {
  foreach delay {max min} {
    set groups [dict create]
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      set group [expr {$launch eq "" ? "none" : [get_name $launch]}]>[expr {$capture eq "" ? "none" : [get_name $capture]}]
      dict lappend groups $group [get_property $path slack]
    }
    set all {}
    foreach group [lsort [dict keys $groups]] {
      set slacks [dict get $groups $group]
      set total 0.0
      set failing 0
      foreach slack $slacks {
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      lappend all {*}$slacks
      puts [format "%-4s %-3s %-22s worst %8.3f total %9.3f failing %5d of %6d" $corner $delay $group \
              [tcl::mathfunc::min {*}$slacks] $total $failing [llength $slacks]]
    }
    puts [format "%-4s %-3s %-22s worst %8.3f" $corner $delay all [tcl::mathfunc::min {*}$all]]
  }
}

if {[info exists ::env(TIMING_THROUGH)]} {
  set cells [get_cells $::env(TIMING_THROUGH)]
  set pins [get_pins -of_objects $cells -filter "direction == output"]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set slacks [lmap path [find_timing_paths -through $pins -corner $corner -path_delay $delay -group_path_count 100000 \
                               -endpoint_path_count 1 -unique_paths_to_endpoint] {get_property $path slack}]
      puts [format "%-4s %-3s %-22s worst %8.3f over %d endpoints" $corner $delay "through $::env(TIMING_THROUGH)" \
              [tcl::mathfunc::min {*}$slacks] [llength $slacks]]
    }
  }
  foreach corner {slow fast} {
    report_checks -through $pins -corner $corner -path_delay max -format full_clock_expanded -digits 3
    report_checks -through $pins -corner $corner -path_delay min -format full_clock_expanded -digits 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
