# After global route and its repair

source $::env(TOP_FLOW_DIR)/clock_report.tcl

# Report the slices' clock balance and the timing on routed wires. The
# constraints are read again for the mean clock arrival that they define.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing
report_slice_clocks
report_tns
report_worst_slack -max
report_worst_slack -min
