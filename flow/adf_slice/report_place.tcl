# Placed slice summary

source $::env(COMMON_SCRIPTS)/block_report.tcl

# Connect the supply pins of the buffers that placement and repair added.
# The stock flow ties them only at a later stage, so the placed database
# would show them on no supply net.
global_connect
source $::env(SCAN_SCRIPTS)/stitch_chains.tcl

estimate_parasitics -placement
report_core_utilization
set slvt_share [report_vt_share]
report_stage_timing slow $::env(REPORTS_DIR)/3_placed_paths.rpt
if { $slvt_share > 28.0 } {
  puts [format "cells: SLVT share %.1f%% is over the limit of 28%%" $slvt_share]
}

# Trace the chains again, now through the repair buffers, and make sure that
# every scan flop is on one
set chained 0
foreach index {0 1} {
  incr chained [llength [trace_scan_chain $index]]
}
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { $chained != $scan_flops } {
  error "report_place: $chained of $scan_flops scan flops are on the chains"
}
puts "scan: $chained of $scan_flops scan flops on 2 chains"
