# cells off the critical paths are sized down once the repairs are done,
# keeping a setup margin for the wires still to come; hold and port buffers
# keep their size, so that hold and the lane's timing views stay as repaired
set kept [get_cells -quiet {hold* input* output*}]
set_dont_touch $kept
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(DOWNSIZE_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -end_incremental
unset_dont_touch $kept
