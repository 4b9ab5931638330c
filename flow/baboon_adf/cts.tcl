# After the clock tree

source $::env(TOP_FLOW_DIR)/clock_report.tcl
source $::env(TOP_FLOW_DIR)/slice_clocks.tcl

# Port budgets follow the built tree, so read the constraints again before repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Trim the slices' clock pins to their views' insertion
report_slice_clocks
if { $::env(TOP_SLICE_TRIM) } {
  balance_slice_clocks
  detailed_placement
  estimate_parasitics -placement
}

# Report the tree as built
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
report_slice_clocks
report_clock_latency -scenes slow -clock core_clk
report_clock_latency -scenes fast -clock core_clk
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold, then legalize. Hold repair stalls on scan hops
# between gated and free branches of the tree and then adds buffers without
# gain, so its buffers are capped at 5% of the instances. Reaching the cap is
# an error (RSZ-0060) that keeps the buffers already inserted.
repair_timing_helper -setup
if { [catch { repair_timing_helper -hold -max_buffer_percent 5 } message] } {
  utl::warn FLW 21 "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slice_clocks
report_tns
report_worst_slack -max
report_worst_slack -min
