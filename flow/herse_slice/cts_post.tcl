# Timing repair after the clock tree, against the constraints read again

# The port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(HERSE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(HERSE_ROOT)/flow/herse_slice/clock_balance.tcl

report_clock_skew -setup
report_clock_latency -include_internal_latency

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
