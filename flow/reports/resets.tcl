source [file join [file dirname [info script]] load.tcl]

# reset pins: those with a recovery check in their cell's Liberty
set reset_ports [dict create]
set reset_pins {}
foreach cell [all_registers -edge_triggered] {
  set lib_cell [get_lib_cells -of_objects $cell]
  set ref [get_full_name $lib_cell]
  if { ![dict exists $reset_ports $ref] } {
    set ports {}
    foreach arcs [$lib_cell timing_arc_sets] {
      if { [$arcs role] eq "recovery" } {
        lappend ports [[$arcs to] name]
      }
    }
    dict set reset_ports $ref [lsort -unique $ports]
  }
  foreach port [dict get $reset_ports $ref] {
    lappend reset_pins [get_pins [get_full_name $cell]/$port]
  }
}
if { [llength $reset_pins] == 0 } {
  puts "ERROR: no register has a recovery check"
  exit 1
}

# registers designed without a reset, named in REPORT_UNRESET, have their reset pin tied off and are left out;
# each name must match such a register, and every other tied-off reset pin stays in and fails for lack of a check.
# spare flops (spare_g<N>_*) are left out on the same terms
set unreset {}
set kept {}
set matched [dict create]
set spares 0
foreach pin $reset_pins {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set listed ""
  if { [regexp {(^|/)spare_g[0-9]+_[a-z]+[0-9]+$} $cell] } {
    set listed spare
  }
  foreach pattern $::env(REPORT_UNRESET) {
    if { [string match $pattern $cell] } {
      set listed $pattern
    }
  }
  if { $listed eq "" } {
    lappend kept $pin
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set tied [expr { [llength $drivers] == 1 && [string match *tie* [get_property [get_cells -of_objects $drivers] ref_name]] }]
  if { !$tied } {
    puts "ERROR: [get_full_name $pin] is listed as without a reset, but its reset pin is not tied off"
    exit 1
  }
  if { $listed eq "spare" } {
    incr spares
    continue
  }
  dict set matched $listed 1
  lappend unreset [get_full_name $pin]
}
foreach pattern $::env(REPORT_UNRESET) {
  if { ![dict exists $matched $pattern] } {
    puts "ERROR: no register without a reset matches $pattern"
    exit 1
  }
}
set reset_pins $kept
puts "registers without a reset, left out: [llength $unreset] ([join $unreset {, }]); spare flops, reset tied off: $spares"

# worst recovery and removal path to each, read at once because the next search frees the paths
set recovery [dict create]
set removal [dict create]
foreach path [find_timing_paths -to $reset_pins -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  if { [$path check_role] ne "recovery" } {
    continue
  }
  set capture [get_property $path endpoint_clock]
  set start [get_property $path startpoint]
  set start_name [get_full_name $start]
  set source [expr { [get_property $start is_port] ? $start_name : [get_full_name [get_cells -of_objects $start]] }]
  set source_clock [get_property $path startpoint_clock]
  set insertion ""
  foreach point [get_property $path points] {
    if { [get_full_name [$point pin]] eq $start_name } {
      set insertion [format %.4f [expr { ([$path data_arrival_time] - [$point arrival]) * 1e9 }]]
    }
  }
  dict set recovery [get_full_name [get_property $path endpoint]] [list \
    [expr { $capture eq "" ? "none" : [get_name $capture] }] $source \
    [expr { $source_clock eq "" ? "none" : [get_name $source_clock] }] [$path is_path_delay] $insertion \
    [format %.4f [get_property $path slack]]]
}
foreach path [find_timing_paths -to $reset_pins -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  if { [$path check_role] eq "removal" } {
    dict set removal [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]
  }
}

set out [open $::env(REPORT_OUT) w]
puts $out [join {mode corner pin partition clock source source_clock bounded insertion_ns recovery_ns removal_ns} "\t"]
foreach pin $reset_pins {
  set pin_name [get_full_name $pin]
  set partition top
  foreach instance $partitions {
    if { [string first $instance/ $pin_name] == 0 } {
      set partition $instance
    }
  }
  set line [list $::env(REPORT_MODE) $::env(REPORT_CORNER) $pin_name $partition]
  lappend line {*}[expr { [dict exists $recovery $pin_name] ? [dict get $recovery $pin_name] : {- - - - - -} }]
  lappend line [expr { [dict exists $removal $pin_name] ? [dict get $removal $pin_name] : "-" }]
  puts $out [join $line "\t"]
}
close $out
puts "reset pins: [llength $reset_pins], with recovery [dict size $recovery], with removal [dict size $removal]"
puts "session [format %.1f [expr { ([clock milliseconds] - $report_start) / 1000.0 }]] s"
