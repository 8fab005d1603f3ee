# the constraints as read on the final database, with every helper resolved to
# plain numbers, so that integration needs no sign-off installation
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
