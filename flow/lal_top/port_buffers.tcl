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
