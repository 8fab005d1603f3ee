# place, load and insertion of every clock gate of one routed level, at one corner
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set gate_master $::env(REPORT_GATE_CELL)

# flop and macro clock pins behind a net, through clock buffers and inverters
proc clock_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv)_} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# names hold brackets, which a pattern would read as a character class
proc escape { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr { [tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values] }]
}

set out [open $::env(REPORT_OUT) w]
puts $out [join {gate x_um y_um clock_pin_ns gated_clock_ns sinks sink_min_ns sink_mean_ns sink_max_ns added_ns} "\t"]
set gates 0
set gated_sinks 0
set spare_gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $gate_master } {
    continue
  }
  if { [regexp {^spare_g[0-9]+_[a-z]+[0-9]+$} [$inst getName]] } {
    incr spare_gates
    continue
  }
  incr gates
  set name [$inst getName]
  set location [$inst getLocation]
  set clock_pin [get_pins [escape $name]/CLK]
  set gated_pin [get_pins [escape $name]/GCLK]
  set arrivals {}
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  foreach sink $sinks {
    set pin [get_pins -quiet [escape $sink]]
    if { $pin eq "" } {
      puts "ERROR: clock sink $sink of $name not found in the timing graph"
      exit 1
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if { [llength $arrivals] == 0 } {
    puts "ERROR: clock gate $name drives no register"
    exit 1
  }
  incr gated_sinks [llength $arrivals]
  set at_pin [get_property $clock_pin arrival_max_rise]
  puts $out [join [list $name \
    [format %.2f [ord::dbu_to_microns [lindex $location 0]]] [format %.2f [ord::dbu_to_microns [lindex $location 1]]] \
    [format %.4f $at_pin] [format %.4f [get_property $gated_pin arrival_max_rise]] [llength $arrivals] \
    [format %.4f [tcl::mathfunc::min {*}$arrivals]] [format %.4f [mean $arrivals]] \
    [format %.4f [tcl::mathfunc::max {*}$arrivals]] [format %.4f [expr { [mean $arrivals] - $at_pin }]]] "\t"]
}
close $out
puts "clock gates: $gates, driving $gated_sinks clock pins; spare clock gates left out: $spare_gates"
