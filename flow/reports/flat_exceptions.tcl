# lane constraints that the top's constraints leave out, because they see each lane as a block, read after them
# when the lanes are timed flat

# lane clocks as the top names them
# Each lane clock is created on a lane port, so its name in the flat design is the top clock that reaches that port
# of every lane instance.
set lane_sdc $::env(REPORT_LANE_SDC)
set lane_lines [split [read [set handle [open $lane_sdc]]] "\n"]
close $handle
set lane_clocks [dict create]
foreach line $lane_lines {
  if { [regexp {^create_clock -name (\S+) .*\[get_ports (\S+)\]$} $line -> name port] } {
    foreach instance $partitions {
      set reaching [lsort -unique [lmap clock [get_property [get_pins $instance/$port] clocks] { get_name $clock }]]
      if { [llength $reaching] != 1 } {
        puts "ERROR: $instance/$port is reached by clocks {$reaching}, not by one clock as lane clock $name"
        exit 1
      }
      dict set lane_clocks $name $instance $reaching
    }
  } elseif { [regexp {^\s*create_clock} $line] } {
    puts "ERROR: $lane_sdc: clock not understood: $line"
    exit 1
  }
}

# lane crossings
# Every exception line of the lane's constraints is either a bound or a hold cut between two lane clocks, applied
# here between the top clocks that they map to, or a bound on a lane port, which the top's constraints set for its
# own ports. Any other exception stops the session, so that no lane exception is left out unseen. A bound applies
# to the clock pair across the whole flat design and so replaces the top's own bound on the same pair.
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
  set_disable_timing set_max_time_borrow set_data_check}
set crossings 0
set line_number 0
foreach line $lane_lines {
  incr line_number
  set text [string trim $line]
  if { $text eq "" || [string index $text 0] eq "#" || [lindex [split $text] 0] ni $exception_commands } {
    continue
  }
  set where "$lane_sdc:$line_number"
  if { [regexp {^(set_max_delay [0-9.]+ -ignore_clock_latency|set_false_path -hold) -from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]$} \
          $text -> command from to] } {
    if { ![dict exists $lane_clocks $from] || ![dict exists $lane_clocks $to] } {
      puts "ERROR: $where: a clock of this line is not created on a lane port: $text"
      exit 1
    }
    set pairs {}
    foreach instance $partitions {
      lappend pairs [list [dict get $lane_clocks $from $instance] [dict get $lane_clocks $to $instance]]
    }
    foreach pair [lsort -unique $pairs] {
      lassign $pair top_from top_to
      {*}$command -from [get_clocks $top_from] -to [get_clocks $top_to]
      puts "lane crossing: $command -from $top_from -to $top_to ($where)"
      incr crossings
    }
  } elseif { [regexp {^(set_max_delay [0-9.]+ -ignore_clock_latency|set_false_path -hold) -from \[get_ports \{?[\w *]+\}?\]$} $text] } {
    puts "lane port bound, left to the top's constraints: $text ($where)"
  } else {
    puts "ERROR: $where: lane exception not understood: $text"
    exit 1
  }
}
if { $crossings == 0 } {
  puts "ERROR: $lane_sdc has no crossing between lane clocks"
  exit 1
}

# reset from the tester in shift
# rst_n drives the lanes' rxclk reset pins directly. The top times it against clk_core alone and cuts hold into the
# lane clocks, so it is timed against each lane clock too, with the top's own tester budget, to check removal there.
if { $::env(REPORT_MODE) eq "shift" } {
  set budgets [regexp -all -inline -line {^set_input_delay \{\*\}\$outside -max ([0-9.]+) \[get_ports rst_n\]$} \
                 [read [set handle [open $::env(REPORT_SDC)]]]]
  close $handle
  if { [llength $budgets] != 2 } {
    puts "ERROR: $::env(REPORT_SDC) does not give rst_n exactly one tester budget"
    exit 1
  }
  set budget [lindex $budgets 1]
  foreach lane_clock [get_clocks rxclk*] {
    set outside [at_mean_arrival [get_name $lane_clock]]
    set_input_delay {*}$outside -max $budget -add_delay [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 -add_delay [get_ports rst_n]
  }
}
