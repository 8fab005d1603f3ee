# Fails the stage on a gap that the router's check_setup lists. An endpoint
# it calls unconstrained passes only if a setup check still reaches it: a
# synchronizer behind an asynchronous input keeps its set_max_delay and
# loses only hold, by design.
set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks -unconstrained_endpoints > $report

set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel

set gaps {}
set section ""
foreach line $lines {
  if { [regexp {^Warning: (.*)} $line -> section] } {
    continue
  }
  if { ![regexp {^\s+(\S.*)$} $line -> item] } {
    continue
  }
  if { [string match "*unconstrained endpoint*" $section] } {
    set pins [get_pins -quiet $item]
    if { [llength $pins] == 1 && [get_property $pins slack_max] ne "INF" } {
      continue
    }
  }
  lappend gaps "$section $item"
}
foreach line $lines {
  if { [regexp {^Warning: } $line] && ![string match "*unconstrained endpoint*" $line] } {
    lappend gaps $line
  }
}
if { [llength $gaps] } {
  puts [join $gaps "\n"]
  utl::error FLW 854 "[llength $gaps] gaps in the constraints, see $report"
}
