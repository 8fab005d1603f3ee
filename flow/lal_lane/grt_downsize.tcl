# cells off the critical paths are sized down once the repairs are done,
# keeping a setup margin for the wires still to come
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(DOWNSIZE_SETUP_MARGIN) -verbose
global_route -end_incremental
