# After global route and its repair

source $::env(TOP_FLOW_DIR)/clock_report.tcl
source $::env(TOP_FLOW_DIR)/clock_slew.tcl

# Read the constraints again for the mean clock arrival that they define
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Repair the clock nets' slew on the routed lengths, then timing again
if { [repair_clock_slew $::env(TOP_CLOCK_SLEW_TARGET) 4 $::env(TOP_CLOCK_SLEW_SINGLE)] > 0 } {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
}

# Report the slices' clock balance and the timing on routed wires
estimate_parasitics -global_routing
report_slice_clocks
report_tns
report_worst_slack -max
report_worst_slack -min
