source [file join [file dirname [info script]] load.tcl]

# clock arrival and slew at every register clock pin
set out [open $::env(REPORT_OUT) w]
puts $out [join {level corner clock pin partition kind early_ns late_ns slew_ns} "\t"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]] } {
    puts "ERROR: $name has falling-edge registers, which this report does not measure"
    exit 1
  }
  # an SRAM is listed under each of its clocks with both clock pins
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { $name ni [lmap reaching [get_property $pin clocks] { get_name $reaching }] } {
      continue
    }
    set pin_name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr { $cell in $::env(REPORT_MACROS) ? $cell : "register" }]
    set partition [expr { $::env(REPORT_LEVEL) eq "lane" ? "lane" : "top" }]
    foreach instance $partitions {
      if { [string first $instance/ $pin_name] == 0 } {
        set partition $instance
      }
    }
    puts $out [join [list $::env(REPORT_LEVEL) $::env(REPORT_CORNER) $name $pin_name $partition $kind \
                       [format %.4f [get_property $pin arrival_min_rise]] [format %.4f [get_property $pin arrival_max_rise]] \
                       [format %.4f [get_property $pin slew_max]]] "\t"]
  }
}
close $out
puts "session [format %.1f [expr { ([clock milliseconds] - $report_start) / 1000.0 }]] s"
