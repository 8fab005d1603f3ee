# Copy of a placed netlist for the proof: the scan outputs that the RTL
# ties low are cut off, as they are off the reference.
read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if { [string match {scan_out*} [$port getName]] } {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $::env(EQUIV_NETLIST)
