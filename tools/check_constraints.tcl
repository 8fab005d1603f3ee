# Fails the stage on a gap that the router's check_setup lists. An endpoint
# it calls unconstrained passes only if a setup check still reaches it: a
# synchronizer behind an asynchronous input keeps its set_max_delay and
# loses only hold, by design. A spare cell (spare_g<N>_*, in any partition)
# has its clock tied off and no path, so its items and a warning that lists
# only spares pass.
set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks -unconstrained_endpoints > $report

set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel

set gaps {}
set section ""
set spares_only [dict create]
foreach line $lines {
  if { [regexp {^Warning: (.*)} $line -> section] } {
    dict set spares_only $line 0
    set warning $line
    continue
  }
  if { ![regexp {^\s+(\S.*)$} $line -> item] } {
    continue
  }
  if { [regexp {(^|[./])spare_g[0-9]+_[a-z]+[0-9]+/} $item] } {
    if { [dict get $spares_only $warning] == 0 } {
      dict set spares_only $warning 1
    }
    continue
  }
  dict set spares_only $warning 2
  if { [string match "*unconstrained endpoint*" $section] } {
    set pins [get_pins -quiet $item]
    if { [llength $pins] == 1 && [get_property $pins slack_max] ne "INF" } {
      continue
    }
  }
  lappend gaps "$section $item"
}
foreach line $lines {
  if { [regexp {^Warning: } $line] && ![string match "*unconstrained endpoint*" $line]
       && [dict get $spares_only $line] != 1 } {
    lappend gaps $line
  }
}
if { [llength $gaps] } {
  puts [join $gaps "\n"]
  utl::error FLW 854 "[llength $gaps] gaps in the constraints, see $report"
}
