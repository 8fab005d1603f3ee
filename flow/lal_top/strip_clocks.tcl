# each lane clock gets a strip buffer of the top's own right under the lane pin, because the clock tree
# builder leaves a net with one macro sink unbuffered
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lal_lane"} continue
  set pin [$inst findITerm rxclk]
  set net [$pin getNet]
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    utl::error FLW 908 "[$inst getName]/rxclk is not on a port net"
  }
  set box [$pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set name [$port getName]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -location [list $x 3.78] \
    -buffer_name ${name}_strip -net_name ${name}_lane
  incr placed
}
if {$placed != 4} {
  utl::error FLW 909 "strip clock buffers: $placed, expected 4"
}
