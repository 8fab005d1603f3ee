source [file join [file dirname [info script]] load.tcl]

proc check_kind {path delay} {
  if { [$path check_role] in {recovery removal} } {
    return [$path check_role]
  }
  return [expr { $delay eq "max" ? "setup" : "hold" }]
}

proc add_endpoint {key path} {
  global groups worst_paths
  set slack [get_property $path slack]
  dict lappend groups $key $slack
  if { ![dict exists $worst_paths $key] || $slack < [lindex [dict get $worst_paths $key] 0] } {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    dict set worst_paths $key [list $slack [get_full_name $start] [get_full_name $end] $start $end]
  }
}

# worst path to every endpoint, by launch and capture clock
set groups [dict create]
set worst_paths [dict create]
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
set unclocked_inputs {}
foreach delay {max min} {
  foreach launch $clock_names {
    foreach capture $clock_names {
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                      -group_path_count 100000000 -endpoint_path_count 1] {
        add_endpoint [list $launch $capture [check_kind $path $delay]] $path
      }
    }
  }

  # inputs with no clock, which set_max_delay bounds; several paths an endpoint, in case a clocked one is worse
  set seen [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay $delay -group_path_count 100000000 \
                  -endpoint_path_count 20 -unique_paths_to_endpoint] {
    if { [get_property $path startpoint_clock] ne "" } {
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if { [dict exists $seen $endpoint] } {
      continue
    }
    dict set seen $endpoint 1
    lappend unclocked_inputs [get_full_name [get_property $path startpoint]]
    set capture [get_property $path endpoint_clock]
    add_endpoint [list unclocked [expr { $capture eq "" ? "none" : [get_name $capture] }] [check_kind $path $delay]] $path
  }
}

set out [open $::env(REPORT_OUT) w]
puts $out [join {level mode corner launch capture check worst_ns total_ns failing endpoints from to} "\t"]
foreach key [lsort [dict keys $groups]] {
  set slacks [dict get $groups $key]
  set total 0.0
  set failing 0
  foreach slack $slacks {
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  lassign [dict get $worst_paths $key] worst from to
  set line [list $::env(REPORT_LEVEL) $::env(REPORT_MODE) $::env(REPORT_CORNER) {*}$key [format %.4f $worst] \
              [format %.4f $total] $failing [llength $slacks] $from $to]
  puts $out [join $line "\t"]
}
close $out

# worst path of each check in full, then the first of each path group and of each clock group; the pins are kept
# from the search above, and the path is found again between them
set worst_of_check [dict create]
dict for {key entry} $worst_paths {
  set check [lindex $key 2]
  if { ![dict exists $worst_of_check $check] || [lindex $entry 0] < [lindex [dict get $worst_of_check $check] 0] } {
    dict set worst_of_check $check [list {*}$entry "[lindex $key 0] > [lindex $key 1]"]
  }
}
set paths ""
foreach check {setup hold recovery removal} delay {max min max min} {
  if { ![dict exists $worst_of_check $check] } {
    append paths "== worst $check path: none timed\n\n"
    continue
  }
  lassign [dict get $worst_of_check $check] slack from to start end group
  with_output_to_variable text {
    report_checks -from $start -to $end -path_delay $delay -fields {slew cap fanout} -digits 3
  }
  append paths "== worst $check path: $group, slack [format %.4f $slack]\n" $text "\n"
}
with_output_to_variable text {
  foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 3
  }
  foreach launch $clock_names {
    foreach capture $clock_names {
      foreach delay {max min} {
        report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -group_path_count 1 \
          -fields {slew cap fanout} -digits 3
      }
    }
  }
  if { [llength $unclocked_inputs] } {
    foreach delay {max min} {
      report_checks -from [get_ports [lsort -unique $unclocked_inputs]] -path_delay $delay -group_path_count 1 -digits 3
    }
  }
}
append paths "== worst path of each path group and clock group\n" $text
set out [open $::env(REPORT_PATHS) w]
puts $out $paths
close $out
puts "session [format %.1f [expr { ([clock milliseconds] - $report_start) / 1000.0 }]] s"
