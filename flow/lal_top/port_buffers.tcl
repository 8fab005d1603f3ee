# every switching port keeps a buffer of the top's own: the ports are buffered here, and the nets between port and
# buffer are held, since timing-driven placement otherwise replaced some port buffers by inverter pairs
buffer_ports
set held 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set pins [$net getITerms]
  if {[llength $pins] != 1} continue
  set master [[[lindex $pins 0] getInst] getMaster]
  if {[string match sg13g2_buf_* [$master getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 914 "port nets held on their buffers: $held"

# scan inputs into the lanes
# Each of these runs from its pin west of the bus into a lane's chain, up to 2 mm away, and only the lane's
# hold time at the fast corner bounds it. The flow's estimate after global routing gave scan_in[6] 0.17 ns to
# spare there, and the routed wire left it 0.045 ns short, so each gets a delay cell after its port buffer,
# held so that repair keeps it, and the largest one. A lane's first chain is on rxclk, whose tree inside the
# lane makes its hold time at the pin 0.57 ns at the fast corner. Repair tops such a path up to its hold margin
# by an estimate that reads the port wire with one RC for both corners, and sign-off, with minimum RC at the
# fast corner, read scan_in[0] beside lane 0 2 ps short behind one held cell and a repair cell, and 2 ps over
# behind two held cells and none. Three held cells exceed what repair adds, so the inputs of that chain get
# three. Shift runs at 25 MHz and the functional budget of these ports is 1.5 ns, which left them 5.3 ns of
# setup behind two cells, so the delay costs no setup.
set delayed 0
foreach port [[ord::get_db_block] getBTerms] {
  if {![string match {scan_in*} [$port getName]] || [$port getNet] eq "NULL"} continue
  foreach pin [[$port getNet] getITerms] {
    set buffer [$pin getInst]
    set out [$buffer findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set lane_pin ""
    foreach load [[$out getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "lal_lane"} {
        set lane_pin $load
      }
    }
    if {$lane_pin eq ""} continue
    set name [string map {[ _ ] ""} [$port getName]]
    set cells 1
    if {[[$lane_pin getMTerm] getName] eq "scan_in\[0\]"} {
      set cells 3
    }
    # each new cell's name carries a number, so it is found through the lane pin it now drives, and it
    # is held only once the last is in, since no cell goes in after a held driver
    set inserted {}
    for {set cell 1} {$cell <= $cells} {incr cell} {
      insert_buffer -net [get_nets [[$lane_pin getNet] getName]] -buffer_cell sg13g2_dlygate4sd3_1 \
        -buffer_name ${name}_hold -net_name ${name}_lane
      foreach driver [[$lane_pin getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend inserted [$driver getInst]
        }
      }
      incr delayed
    }
    foreach inst $inserted {
      $inst setDoNotTouch 1
    }
  }
}
utl::info FLW 915 "delay cells on the scan inputs into the lanes: $delayed"
