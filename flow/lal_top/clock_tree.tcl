source $::env(LAL_TOP_FLOW)/clock_trunk.tcl

# The tree builder works below the clk_core taps only, so that it leaves the trunk alone. hclk and the nets
# behind its clock gates get trees of their own. The lane clocks pass their strip buffers and need none.
set block [ord::get_db_block]
set tree_nets [lmap net $::clock_tap_nets {$net getName}]
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend tree_nets [[$gated getNet] getName]
  }
}
utl::info FLW 912 "clock tree nets: [llength $tree_nets]"

set ::env(CTS_ARGS) [concat $::env(TOP_CTS_ARGS) [list -clk_nets $tree_nets]]
