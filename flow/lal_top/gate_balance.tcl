# The tree builder builds the tree below each tap and below each clock gate on its own, so a gate with a small
# or compact group of registers clocks them up to 0.6 ns ahead of the free registers of its tap. Each round
# measures every clk_core gate's registers against the mean of the free ones and puts one more buffer ahead
# of the gate's clock pin where they are still early.
set block [ord::get_db_block]
set balance_margin 0.08
set balance_rounds 6

proc gated_clock_pins { gate } {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$pin getMTerm] getName]"]]
      }
    }
  }
  return $pins
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

set core_gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    set clock_pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]]
    if { "clk_core" in [lmap clock [get_property $clock_pin clocks] { get_name $clock }] } {
      lappend core_gates $inst
    }
  }
}

set gated {}
foreach gate $core_gates {
  foreach pin [gated_clock_pins $gate] {
    dict set gated [get_full_name $pin] 1
  }
}
set free {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  if { ![dict exists $gated [get_full_name $pin]] && [get_property [get_cells -of_objects $pin] ref_name] ne "lal_lane" } {
    lappend free $pin
  }
}

set inserted 0
for { set round 1 } { $round <= $balance_rounds } { incr round } {
  estimate_parasitics -placement
  set target [mean_arrival $free]
  set early 0
  foreach gate $core_gates {
    set shortfall [expr { $target - [mean_arrival [gated_clock_pins $gate]] }]
    if { $shortfall <= $balance_margin } {
      continue
    }
    incr early
    set name [$gate getName]
    set cell [expr { $shortfall > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2" }]
    set location [$gate getLocation]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [string map {[ \\[ ] \\]} "$name/CLK"]] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name clk_core_gate_delay_$inserted -net_name clk_core_gate_delay_net_$inserted
    incr inserted
  }
  utl::info FLW 914 "gate balance round $round: free registers at [format %.3f $target] ns, $early gates early"
  if { $early == 0 } {
    break
  }
}
estimate_parasitics -placement
set spread {}
foreach gate $core_gates {
  lappend spread [expr { [mean_arrival [gated_clock_pins $gate]] - [mean_arrival $free] }]
}
utl::info FLW 915 "gate balance: $inserted buffers ahead of [llength $core_gates] gates, gated registers\
 [format %.3f [tcl::mathfunc::min {*}$spread]] to [format %.3f [tcl::mathfunc::max {*}$spread]] ns from the free ones"
