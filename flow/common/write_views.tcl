# DEF and netlist of one saved stage, for sign-off's early run and the
# equivalence proof
read_db $::env(VIEW_ODB)
write_def $::env(VIEW_DEF)
write_verilog $::env(VIEW_NETLIST)
